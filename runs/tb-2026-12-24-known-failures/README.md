# Known Failures of the DR-2 Scenarios, 2026-12-24

## 1 Cause and fix

dr2_alternating and dr2_full are known failures of the SNR target (DR-2). Their scenario files
named no check, so `tb/check.py` exited 1 for a failure of any check, and `tb/run.py` booked it as
XFAIL. A copy of a dr2_alternating run whose first beam-select entry had its SNR code lowered by
one and whose sweep 1 last strobe was moved 200 ns later failed two more checks and was still
booked XFAIL.

A known failure now names each check that it fails with the range of failures its reason states
(`expect_fail_checks`). `tb/check.py` exits 2, a failure of the run, when a known failure has no
such list, when another check fails or when a count is outside its range. A run without any
failure exits 0 and is booked XPASS, which fails the run as well.

The results on the changed copy are given in the following table.

| Checker | Scenario file | Exit | Booked |
|---|---|---|---|
| before the change | without expect_fail_checks | 1 | XFAIL |
| after the change | without expect_fail_checks | 2 | FAIL |
| after the change | with expect_fail_checks | 2 | FAIL |

```
FAIL sweep 0 beam-select differs from the model
FAIL last chip to last beam-select strobe 1077.6 ns, limit 1000 ns
FAIL failures outside the known failure's checks (snr_within_db): check_beams (1), check_latency (1)
```

## 2 Counts stated

The two scenarios were run on the RTL of commit 6f9d095 with NumPy 2.4.6 at its AVX2 level and
again with `NPY_DISABLE_CPU_FEATURES=X86_V3`. Both gave the same records, given in the
following table together with the release 1.3 run on another machine.

| Scenario | This machine, AVX2 and baseline | Release 1.3 run |
|---|---|---|
| dr2_alternating | 3 of 32 outside 1 dB (set 33, 15 and 25 dB), -1.25 to +1.00 dB | 2 of 32 (set 26 and 33 dB) |
| dr2_full | 52 of 256 outside 1 dB, -3.00 to +1.56 dB | 53 of 256, -3.00 to +1.78 dB |

The stimulus noise is computed in floating point, and the two machines differ in its last bits.
The scenario files state 2 or 3 and 52 or 53 records as their ranges. A machine whose noise moves
another record across 1 dB fails the run until the range is corrected from that run.
