============================
Sweep Detector Specification
============================

The sweep detector image runs on the LFE5U-85F (CABGA554, speed grade 8) beside a 60 GHz
beamforming radio. It receives two 480 MS/s sample streams, one per array polarization, finds
every beam-training frame on each of them, records the SNR, timing offset and carrier frequency
offset (CFO) of each frame, ranks the sectors of a sweep and pushes the best eight to the radio.
A 192-sample snippet of each frame is kept for the host, which reads the tables and snippets over
a quad-SPI port.

The sweep-detect format, the sample words, the receive arithmetic, the records and the beam-select
timing are fixed in *Sweep Detector Data Formats and Arithmetic* and are not repeated here. The
ports, the host commands and the register map are given in *Sweep Detector Interface*.

Every measured figure names the run or test that produced it. Top-level figures come from the
self-checking testbench (``make tb``, CI scenarios of ``tests/cases/``) at commit d135aab unless
another commit is named with them, unit figures from the unit testbenches (``make unit-test``),
synthesis figures from ``make synth`` at commit d135aab, and routed figures from the run named with
them. Figures marked (estimate) have not been measured. Figures marked (counted) were counted from
the registers in the RTL source.

1 Design
========

1.1 Units
---------

Each stream passes through LVDS capture with deskew and word alignment, DC removal and channel
filter, lag-two differential product and Golay correlator pair, and frame detection with SNR and
CFO estimation. Stream B crosses into stream A's fabric clock directly after capture, so both
receive chains, the window unit and the snippet writers run on ``clk_a``. Records cross into
``clk_sys``, where the sweep scheduler pairs them by slot, writes the metric table and feeds the
ranker and the beam-select port. Each stream's snippet writers copy the samples around every
detection from a sample history into that stream's snippet store. The host reads the tables and
snippets through the quad-SPI target and a register bus on ``clk_bus``. The units and their
clocks are listed in the following table.

=============================================== ===================== ================ ===========
Unit                                            Instance              Clock            State
=============================================== ===================== ================ ===========
PLL for the system and bus clocks               u_clocks              reference        built
Power-on reset, domain resets, capture start-up u_resets              all              built
Forwarded-clock stop and frequency monitors     u_mon_a, u_mon_b      lvds_a/b_clk,    built
                                                                      clk_sys
Loss flags and counts                           top level             clk_sys          built
LVDS input delay, 1:4 gearing, fabric clock     u_phy_a, u_phy_b      eclk, clk_a/b    built
Deskew calibration and lane alignment           u_cap_a, u_cap_b      clk_a, clk_b     built
Return to the last passing calibration          u_cap_a, u_cap_b      clk_a, clk_b     built
Stream B crossing                               u_cross_b             clk_b to clk_a   built
Sample index                                    u_receive             clk_a            built
DC removal and channel filter                   u_receive.u_dsp_a/b   clk_a            built
Differential product and Golay correlator pair  u_receive.u_dsp_a/b   clk_a            built
Frame detection, SNR and CFO                    u_receive.u_dsp_a/b   clk_a            built
Stamps, windows and records                     u_receive.u_windows   clk_a            built
Window message crossing                         u_msg_cdc             clk_sys to clk_a built
Record crossing                                 u_rec_fifo            clk_a to clk_sys built
Sweep scheduler and window timeouts             u_sys                 clk_sys          built
Ranker                                          u_sys.u_ranker        clk_sys          built
Metric table, double-buffered, SECDED ECC       u_sys.u_table         clk_sys, clk_bus built
Buffer ownership                                u_sys.u_table         clk_sys          built
Beam-select port                                u_sys.u_beam          clk_sys          built
Sample history, snippet writers and store, A    u_snip_a              clk_a, clk_bus   built
Sample history, snippet writers and store, B    u_snip_b              clk_a, clk_bus   built
Quad-SPI target and readout FIFO                u_qspi                SCK, clk_bus     built
Register bus, registers and host crossings      u_host                all but SCK      built
=============================================== ===================== ================ ===========

2 Clocks
========

2.1 Clock table
---------------

Both forwarded clocks come from the radio's one synthesizer, so ``clk_a`` and ``clk_b`` have the
same frequency and an unknown, slowly wandering phase. The B crossing follows a wander of clock B of
up to 50 ns later or 25 ns earlier than at its last centring, and slips and recentres beyond that
(section 4.5). No PLL or DLL is placed on a forwarded clock, because a lock time would not fit the
resume budget of section 10.5. Each forwarded clock enters on its bank's PCLK pin and drives one
ECLKSYNCB and the counter of its clock monitor (section 9.1). One CLKDIVF divides the edge clock by
two for the fabric, and the divided clock itself clocks the capture logic, so the gearbox boundary
between ``eclk`` and the fabric is inside the IDDRX2F cells only. The clocks are given in the
following table.

============ ======================================= ========= ========= ===========================
Clock        Source                                  Frequency Period    Logic
============ ======================================= ========= ========= ===========================
lvds_a/b_clk forwarded clock at its input buffer     240 MHz   4.167 ns  clock monitor divider and
                                                                         its reset synchronizer
eclk_a/b     forwarded clock through ECLKSYNCB       240 MHz   4.167 ns  IDDRX2F only
clk_a        CLKDIVF of eclk_a                       120 MHz   8.333 ns  capture A, read side of the
                                                                         B crossing, both receive
                                                                         chains, windows, sample
                                                                         histories, snippet writers,
                                                                         fabric divider of monitor A
clk_b        CLKDIVF of eclk_b                       120 MHz   8.333 ns  capture B, write side of
                                                                         the B crossing, fabric
                                                                         divider of monitor B
clk_sys      EHXPLLL CLKOP                           90 MHz    11.111 ns scheduler, tables, ranker,
                                                                         beam-select, radio control,
                                                                         ownership, clock monitors,
                                                                         loss flags, capture
                                                                         start-up
clk_bus      EHXPLLL CLKOS                           60 MHz    16.667 ns register bus and registers,
                                                                         host-side RAM ports, QSPI
                                                                         back end, write side of the
                                                                         readout FIFO
qspi_sck     host                                    50 MHz    20.000 ns QSPI shifter, read side of
                                                                         the readout FIFO
============ ======================================= ========= ========= ===========================

The PLL takes the 30 MHz reference with CLKI_DIV 1 and CLKFB_DIV 3, fed back from CLKOP, so the
VCO runs at 30 MHz x 3 x 8 = 720 MHz, inside the 400 to 800 MHz range. CLKOP divides by 8
(90 MHz) and CLKOS by 12 (60 MHz). Every pair of clocks other than ``clk_a`` and ``clk_b`` is
treated as asynchronous, ``clk_sys`` and ``clk_bus`` included. The port constraints time the
monitor's divider and reset synchronizer on ``lvds_a_clk`` and ``lvds_b_clk`` against 240 MHz,
the rate of the forwarded clock itself.

Because ``clk_a`` runs both receive chains, a loss of clock A stops detection on both streams,
while a loss of clock B stops stream B only. SCK runs only while the host transfers, so no logic in
the SCK domain may rely on an edge after the last one of a transfer.

2.2 Clock crossings
-------------------

Every signal that leaves its clock domain uses one of the crossings in the following table. The
bound is the largest routed delay allowed from the launching register to the first synchronizer
or capture register, read from the routed timing report.

=== ============================ ================ ======================================= =========== ============
No. Signals                      Instance         Mechanism and synchronizer              Bound       State
=== ============================ ================ ======================================= =========== ============
C1  B sample words, clk_b to     u_cross_b        asynchronous FIFO, 16 deep, Gray        8.333 ns    built
    clk_a                                         pointers through two flops, reads
                                                  start at level 5, an empty read or an
                                                  overflow recentres by a pair reset,
                                                  overflow reported by a toggle
C2  frame records, clk_a to      u_rec_fifo       asynchronous FIFO, 16 deep, Gray        8.333 ns    built
    clk_sys                                       pointers through two flops, pair reset,
                                                  read-side reset shown to the writer
                                                  (wr_peer_reset) to flush the windows
C3  window message, clk_sys to   u_msg_cdc        toggle through two flops, payload held  8.333 ns    built
    clk_a                                         in the source register, pair reset,
                                                  sender waits for the receiver's open
                                                  flag
C4  frame-start pin to clk_a     u_receive        two flops (sync_bits), rising edge      8.333 ns    built
                                                  stamps the sample index
C5  radio sweep start and frame  u_sys            two flops each                          11.111 ns   built
    start to clk_sys
C6  sector ID pins to clk_sys    u_sys            two flops, taken one cycle after the    11.111 ns   built
                                                  synchronized frame-start edge while
                                                  the pins are stable
C7  power-on, holds and capture  u_resets         reset_sync, asserted asynchronously,    one period  built
    ready to every domain, the                    released through two flops, its input   of the
    monitors' power-on resets to                  from one request flop in clk_sys set    domain
    lvds_a/b_clk and clk_a/b                      by the power-on reset, holds through
                                                  two flops into clk_sys
C8  capture start-up, clk_sys to u_resets         ECLKSYNCB STOP and CLKDIVF RST from     11.111 ns   built
    the capture primitives                        registers, each step held 8 cycles
C9  forwarded and fabric clocks  u_mon_a, u_mon_b divide-by-16 counter on the forwarded   4.167 ns    built
    to clk_sys (clock monitors)                   clock ahead of ECLKSYNCB and
                                                  divide-by-8 counter on clk_a or clk_b,
                                                  each cleared at power-on only, each
                                                  MSB through two flops in clk_sys
C10 tables, clk_sys to clk_bus   u_sys.u_table    dual-clock EBR, write port in clk_sys,  no path     built
                                                  read port in clk_bus, the host reads    through
                                                  only the host buffer, whose owner is    the array
                                                  kept in clk_sys
C11 snippets, clk_a to clk_bus   u_snip_a,        dual-clock EBR, write side in clk_a,    no path     built
                                 u_snip_b         read port in clk_bus, buffer number in  through
                                                  each window message, the host reads     the array
                                                  only the host buffer
C12 buffer release, slot count,  u_host           toggle with held payload and pair       8.333 ns    built
    ECC injection, loss flag                      reset, u_command_sys (SLOT_COUNT,
    clear, calibration                            ECC_INJECT, loss flag clear) into
    requests, clk_bus to                          clk_sys, u_calibrate_a into clk_a,
    clk_sys, clk_a, clk_b                         u_calibrate_b into clk_b. The release
                                                  is a level through two flops
                                                  (u_sys.u_table.u_sync_release). The
                                                  soft-reset holds are row C7.
C13 status and counters to       u_host           free-running toggle with held payload   8.333 ns    built
    clk_bus, restart counts and                   and pair reset per domain
    clk_bus resets to clk_sys                     (u_snapshot_sys, u_snapshot_a), each
                                                  with its source's reset through two
                                                  flops. Two flops each for clk_b status
                                                  and reset (u_sync_b), publish toggle
                                                  and host buffer (u_sync_publish) and
                                                  rst_bus into clk_sys
                                                  (u_sync_bus_reset). Restart counts from
                                                  clk_a to clk_sys by toggle
                                                  (u_restarts).
C14 command, address and write   u_qspi           one toggle through two flops in clk_bus 16.667 ns   built
    data, SCK to clk_bus                          (u_sync_toggle), payload in holding
                                                  registers outside the CS_n reset with
                                                  power-up values, reference taken while
                                                  rst_bus is high
C15 read data, clk_bus to SCK    u_qspi.u_fifo    asynchronous FIFO, 16 words of LUT RAM, 16.667 ns   built
                                                  Gray pointers through two flops, read
                                                  side reset by CS_n, write side flushed
                                                  in clk_bus (row C16) and held full
                                                  until the read pointer is seen at zero
C16 CS_n to clk_bus              u_qspi           two flops (u_sync_deselect), the rise   16.667 ns   built
                                                  starts the flush, and so does a new
                                                  command while a read may have words
                                                  in the FIFO
C17 snippet writers' idle        u_sync_snip_idle two flops, a level                      8.333 ns    built
    level, clk_a to clk_sys
C18 calibration results, clk_a   u_host.u_cal_a,  free-running toggle with held payload   8.333 ns    built
    and clk_b to clk_bus         u_host.u_cal_b   and pair reset, one lane word per
                                                  transfer into a LUT RAM copy in
                                                  clk_bus. The stream's reset reaches
                                                  clk_bus through row C13 (u_snapshot_a,
                                                  u_sync_b).
=== ============================ ================ ======================================= =========== ============

A Gray pointer and a toggle must each arrive within one period of the faster of their two clocks,
so that a synchronizer never sees two changes in one sample. A held payload is read two or more
destination cycles after its toggle changes, so the same bound leaves it at least one destination
period of margin. nextpnr ignores false-path constraints, so every path between two clock domains
appears in its report. The flow script ``scripts/check_crossings.py`` takes each such path from the
routed report, matches it to a row of this table and checks it against the row's bound. A path
that belongs to no row is an error, and so is a built row without a path, except rows C10 and C11,
whose bound is that no path crosses the array. The two ports of each of those EBRs never meet on one
address, because the host reads only the host buffer and no write reaches it (section 6.4).

The result of the check on the routed design of seed 1 of the whole image is
given in the following table (record pnr-2026-12-21-chain-floorplan, final run). Every row passed on
seeds 1 to 4. On the four seeds of record pnr-2026-12-21-reset-requests, the landing RTL with the
reset requests of section 3.1, the worst C7 path measured 1.50 to 2.24 ns into ``clk_a`` and 1.06 to
1.36 ns into ``clk_b``. Row C18 came later, and its line in the table is seed 1 of record
pnr-2026-12-22-calibration-results (commit 0d6a74c). On the four seeds of that record every row
passed, C18 included, with its worst path at 1.34 to 1.54 ns from ``clk_a`` and 1.59 to 1.97 ns from
``clk_b``. With the monitors on the forwarded clocks (commit a26bc7e, seed 1, record
startup-2026-12-23-stop-at-restart) every row passed, and row C9 had 4 paths with its worst at 1.13
ns against 4.167 ns. The new C7 paths into ``lvds_a_clk`` and ``lvds_b_clk`` measured 0.88 and 0.90
ns against 4.167 ns.

==== ========================================== ======== ========== ============== ======
Row  Worst path                                 Paths    Worst (ns) Bound (ns)     Result
==== ========================================== ======== ========== ============== ======
C1   B crossing pointers and requests           15       1.14       8.333          pass
C2   record FIFO pointers and requests          14       1.17       8.333          pass
C3   window message toggle and payload          18       1.90       8.333          pass
C4   frame-start pin into clk_a                 1        4.40       8.333          pass
C5   sweep and frame-start pins into clk_sys    2        4.58       11.111         pass
C6   sector ID pins into clk_sys                8        2.23       11.111         pass
C7   hold levels into clk_sys                   4        1.88       11.111         pass
C7   request flop into the clk_a synchronizer   4        0.88       8.333          pass
C7   request flop into the clk_b synchronizer   4        1.07       8.333          pass
C7   request flop into the clk_bus synchronizer 4        1.05       16.667         pass
C7   board reset into the power-on synchronizer 2        4.29       11.111         pass
C8   capture start-up into the IDDRX2F cells    36       5.43       11.111         pass
C9   divided clocks into clk_sys                2        0.94       8.333          pass
C10  through the table EBRs                     0        none       no path        pass
C11  through the snippet store EBRs             0        none       no path        pass
C12  commands into clk_sys, clk_a and clk_b     43       2.31       8.333          pass
C13  snapshots and status into clk_bus          492      2.04       8.333          pass
C14  command toggle and held payload            42       1.46       16.667         pass
C15  readout FIFO pointers                      10       1.12       16.667         pass
C16  CS_n pin into clk_bus and the SCK flops    23       2.40       16.667         pass
C17  snippet writers' idle into clk_sys         1        0.97       8.333          pass
C18  calibration words, toggles and echoes      84       1.97       8.333          pass
==== ========================================== ======== ========== ============== ======

On the landing RTL the reset term of each stream domain was one LUT that combined the board
reset, the PLL lock and the capture ready flag. Nothing held its placement, and the route from
the board reset pin through the LUT to the ``clk_b`` synchronizer measured 8.84 to 11.75 ns
against 8.333 ns. The board reset and the PLL lock now meet only at the power-on synchronizer of
``clk_sys``, whose bound is 11.111 ns. Every other synchronizer takes its asynchronous input from a
request flop of its own in ``clk_sys`` (section 3.1). The route is then one flop output with no
logic, and the placer keeps the flop beside the two synchronizer flops that it alone drives. The
one-period bound is kept, so every domain enters reset within a known number of its own cycles of
the event. The check accepts a C7 path into ``clk_a``, ``clk_b`` or ``clk_bus`` only from a request
flop, so a LUT on one of these routes is reported as an unknown crossing.

3 Resets
========

3.1 Sources
-----------

The power-on reset is asserted while ``board_rst_n`` is low or the PLL is not locked. It resets
every domain. Each domain also has its own reset synchronizer (``reset_sync``), which asserts
asynchronously and releases after two edges of the domain's clock. The host can hold ``clk_a``,
``clk_b`` or ``clk_sys`` in reset alone with a SOFT_RESET bit, and bit 3 pulses a ``clk_bus`` reset
of 4 ``clk_bus`` cycles. A forwarded clock that stops or runs off its frequency holds its stream's
domain in reset (section 9). CS_n high is the asynchronous reset of the SCK domain.

The board reset and the PLL lock are combined only at the asynchronous input of the power-on
synchronizer of ``clk_sys`` (``por_sys``). Every other synchronizer is driven by a request flop in
``clk_sys`` that ``por_sys`` sets asynchronously, so every domain still enters reset without a
clock. The soft-reset holds are levels from ``clk_bus`` registers, cleared by the power-on reset of
``clk_bus`` (``por_bus``) only, and pass two flops in ``clk_sys`` (``u_sync_hold``) before they
reach a request flop or a capture sequencer. A release of a power-on reset or of a hold of
``clk_sys`` or ``clk_bus`` therefore reaches the domain's synchronizer three ``clk_sys`` cycles
later than the event. A lifted hold of a stream domain takes four, because the sequencer first steps
from its held state to running, or 59 when the clock returned during the hold and the start-up is
still due (*Sweep Detector Interface*, section 4.7), while a stream's release after a clock return
keeps the timing of section 10.5. The synchronizers and request flops start set at power-up, and the
flops of the crossing cells that the other side reads start at their reset values. A domain whose
forwarded clock never starts therefore stays in reset, and its crossings stay blocked.

Within ``clk_a`` the reset of the domain reaches both captures' logic, both receive chains and the
B crossing's read side, which are placed on both sides of the die. Each capture, the B crossing's
read side, the receive core's index and windows, and the front end, correlator and detector of
each stream take a registered copy of the reset of their own, kept as separate flops. Every copy
is one ``clk_a`` cycle late, so these parts enter and leave reset together, one cycle after the
domain's synchronizer, and the sample index still starts at 0 on the first cycle that the receive
path runs.

A stream domain is released through the capture start-up sequence in ``clk_sys``: CLKDIVF held in
reset, ECLKSYNCB stopped, CLKDIVF released, ECLKSYNCB running again, each step 8 ``clk_sys``
cycles (``STEP_CYCLES``), then 32 cycles of settling (``SETTLE_CYCLES``), and only then the
stream's domain reset is released through its own synchronizer. The sequence starts every
IDDRX2F and the CLKDIVF on the same edge. It runs at power-on and after a stopped clock returns,
while a soft reset only holds the domain. The clock monitor counts the forwarded clock ahead of
ECLKSYNCB, so it does not see the sequence's own stop of the edge clock but does see a stop of the
radio's clock at any point of the sequence (section 9.4). The sequencers are cleared by the
power-on reset of ``clk_sys`` only, so a
``clk_sys`` reset alone leaves both streams running.

At power-on the resets are released in the order of the following table, counted in the RTL of
``reset_ctrl`` from the edge of ``clk_sys`` on which ``por_sys`` falls (cycle 0). The stream
domains are released last, through their capture start-up, and each capture then calibrates
(*Sweep Detector Interface*, section 2.2) before its stream carries samples.

==== ================================ ===================================== ========================
Step Reset                            Released                              Condition
==== ================================ ===================================== ========================
1    ``por_sys``                      2 ``clk_sys`` edges after             ``board_rst_n`` high and
                                      the condition                         PLL locked
2    request flops of ``clk_sys``,    ``clk_sys`` cycle 1                   ``por_sys`` low, no
     ``clk_bus``, ``por_bus``,                                              SOFT_RESET hold
     ``por_a``, ``por_b``
3    ``rst_sys``                      ``clk_sys`` cycle 3                   step 2
4    ``rst_bus``, ``por_bus``         2 ``clk_bus`` edges after step 2      step 2
5    ``por_a``, ``por_b``, clock      2 edges of the stream clock, or of    the stream clock runs
     monitor resets                   the forwarded clock for the
                                      monitor's divider, after step 2
6    capture start-up, A and B        ``clk_sys`` cycles 1 to 56: edge      ``por_sys`` low
                                      clock stopped, CLKDIVF reset and
                                      released (3 x 8 cycles), 32 cycles
                                      settling
7    ``rst_a``, ``rst_b``             request cleared in ``clk_sys`` cycle  stream running, no hold
                                      58, then 2 stream clock edges, and    and no clock loss
                                      one more for the unit copies
                                      (about 0.66 us after step 1)
==== ================================ ===================================== ========================

The clock monitor's stop flag is high from the power-on reset until the forwarded clock has been
seen, about 0.1 us after the monitor's divider leaves reset, and its ``gap`` output stays low until
then (section 9.4). The first start-up therefore begins in cycle 1 without waiting for the clock,
and the release keeps the timing of the table. A forwarded clock that has not been seen when
settling begins (cycle 25) sends the sequencer back to its held state, where it waits for the clock,
and the whole start-up then runs after the clock's first edges.

3.2 Reset of one domain alone
-----------------------------

A reset of one domain clears that domain's logic and the near ends of its crossings. The far end of
each crossing is cleared by the pair reset of section 3.4, and no other logic outside the domain
changes, except that a ``clk_sys`` reset also flushes the window unit and the snippet writers
through the record FIFO. The effect of each reset is given in the following table.

=========== ================================ ============================== ===========================
Reset       Cleared                          Kept                           Seen from outside
=========== ================================ ============================== ===========================
power-on    every domain, calibration,       nothing                        beam-select low, IO[3:0]
            DELAYF taps, clock monitors,                                    released, host_irq low,
            capture sequencers, buffer                                      STATUS shows each domain
            ownership (host owns buffer 1,                                  not ready until it is
            writes go to buffer 0),                                         released and its
            soft-reset holds, restart and                                   crossings are open
            clk_bus reset counts
clk_a       capture A pipeline, B crossing   calibration, lane results and  Records of the open windows
            read side, both receive chains,  DELAYF taps of A when no       stop, and their slots close
            sample index (restarts at 0),    calibration runs, all of       lost at once, because the
            stamps, windows, snippet writers clk_sys and clk_bus, buffer    scheduler sees the domain
            and their pending copies, C2,    ownership, tables, snippet     down (section 5.2). The
            C3, C12, C13 and C18 ends,       stores, the copy of the last   sample index restarts at 0
            restart count of B, fresh mask   passing calibration. A         and the restart count of A
            of the calibration words of A in calibration of A in progress   increments. Registers
            clk_bus                          returns the lanes to that copy counted in clk_a and STATUS
                                             at the release (section 9.5),  bits 5, 7 and 16 read 0
                                             and without one keeps only its until STATUS shows clk_a
                                             request and restarts from lane ready again. Each
                                             0 with its lane results        calibration word of A reads
                                             cleared.                       0 until it is rewritten,
                                                                            about 2 us after the
                                                                            release (estimate).
clk_b       capture B pipeline, B crossing   calibration, lane results and  Stream B presents zero
            write side, C12 and C18 ends,    DELAYF taps of B when no       samples, so its windows
            fresh mask of the calibration    calibration runs, as for       close with miss records.
            words of B in clk_bus            clk_a, and all of clk_a        The restart count of B
                                                                            increments at the next
                                                                            centring. STATUS bits 6, 8
                                                                            and 17 and the calibration
                                                                            words of B read 0 as for
                                                                            clk_a.
clk_sys     scheduler and its counters,      buffer ownership (power-on     A sweep in progress is
            ranker, beam-select, radio       only, section 6.4), capture    dropped, and a hand-over
            control synchronizers, loss      sequencers, clock monitors,    not yet published is
            flags and counts, slot count,    receive path, tables and       cancelled. Frame starts
            ECC injection, hand-over count,  snippets already written       take no slot and count in
            C2, C3, C12 and C13 ends, and                                   FRAMES_EXTRA until the next
            through the record FIFO the                                     sweep start. The
            window unit's windows, holds and                                beam-select port stops and
            record queue and the snippet                                    stays low. Registers held
            writers' pending copies                                         in clk_sys read 0 until
                                                                            STATUS shows clk_sys ready
                                                                            again.
clk_bus     register bus, IRQ_STATUS,        soft-reset holds (power-on     host_irq low. A read
            IRQ_MASK, ECC and refused-write  only), all of clk_sys, clk_a   answers not ready
            counts, release level, host      and clk_b, tables and          (section 8.3), and a
            read pipeline, QSPI back end,    snippets                       command that crosses
            C12 to C16 ends, C18's clk_bus                                  during the reset is
            end and fresh mask                                              dropped. BUS_RESETS
                                                                            increments. The
                                                                            calibration words read 0
                                                                            until rewritten, up to
                                                                            2 us after the reset
                                                                            (estimate).
SCK (CS_n)  QSPI shifter, command decode,    command holding registers and  IO[3:0] released at once.
            nibble count, IO drivers, C15    command toggle                 The next transfer starts
            read side                                                       from idle.
=========== ================================ ============================== ===========================

The ownership state of section 6.4 is reset at power-on only, so that no reset of a single domain
takes a buffer away from the host or gives it one that is still being written. The clock
monitors' dividers are reset at power-on only, so that they count again as soon as their clock
returns. The top-level scenarios reset_a, reset_b, reset_sys and reset_bus reset each domain alone
in mid-traffic through its hold input, and host_resets and host_power_on reset ``clk_bus``,
``clk_sys``, ``clk_a`` and the whole chip through the register bus and the board reset.

3.3 How a port refuses a transfer
---------------------------------

No port accepts a transfer while the logic behind it is in reset. The following table gives, for
each port, how it refuses and what the other side sees.

========================== ================ ===================================================
Port                       Logic behind it  While that logic is in reset
========================== ================ ===================================================
LVDS stream A, B           capture, clk_a/b words are zero and not valid, the receive path
                                            sees zero samples and the index still advances
B crossing write           clk_a and clk_b  either side's reset blocks both ends, writes are
                                            dropped and the read side shows not live
Frame-start stamp          clk_a            no stamp, so a window message without a new stamp
                                            opens no window and is counted
Window message             clk_a            src_ready stays low and the message waits in the
                                            scheduler, which never sends it once its window
                                            is 64 clk_sys cycles old
Record FIFO                clk_sys or clk_a the FIFO shows full, the window unit holds one
                                            record per stream in its queue, drops and counts
                                            further detections and delays window closes, and
                                            a clk_sys reset flushes the window unit and the
                                            snippet writers
Snippet copy               clk_a            pending copies are dropped and the writers report
                                            idle, so a slot whose copy was cut is left partly
                                            written
Radio sweep control        clk_sys          edges are ignored, and after release frame starts
                                            take no slot and count in FRAMES_EXTRA until a
                                            sweep start
Beam-select                clk_sys          bs_strobe low, bs_sector and bs_snr zero, a push in
                                            progress stops without further strobes
Register write             owning domain    the write is not performed, WRITES_REFUSED
                                            increments and STATUS shows the domain not ready
Register read              owning domain    the read returns zero and STATUS shows the domain
                                            not ready
Release level              clk_bus          the level is low, and a release not yet taken in
                                            clk_sys is lost
Table and snippet read     clk_bus          the command is dropped and the readout FIFO stays
                                            blocked, so the ready byte is 0x00
QSPI transfer              SCK (CS_n high)  IO[3:0] released, nothing is decoded
========================== ================ ===================================================

A window message must never open a window on the stamp of a later frame. The window unit opens a
window with its most recent stamp, so a message for slot k that arrives after frame k+1's stamp
would book frame k+1's detection to slot k. The scheduler therefore sends a message only while its
window is younger than ``SEND_LIMIT`` (64 ``clk_sys`` cycles, 711 ns). The window's age starts 3 to
4 cycles after the frame-start pin edge, so a message sent at the limit reaches ``clk_a`` about
0.79 us after the edge (estimate), before the next frame's stamp, which comes at least 1 us after
it. A message past the limit is never sent, and its window closes lost at the backstop timeout.
The limit must stay below the timeout, which the scheduler checks at elaboration.

A register write is refused when the crossing into its domain is not ready or the domain's reset is
seen in ``clk_bus``, and each part of a CONTROL write goes ahead on its own crossing, so a
calibration of A can start while the one of B is refused. A domain reads as ready in STATUS once its
reset is seen over in ``clk_bus`` and its write crossing has been seen open since, and for
``clk_sys`` and ``clk_a`` once its snapshot (row C13) has also been refreshed since. Table and
snippet reads need only ``clk_bus``, so they are answered while ``clk_sys`` or a stream domain is in
reset.

3.4 Crossing pair reset and the first access
--------------------------------------------

Every crossing is reset as a pair (``async_fifo``, ``toggle_handshake``). The side whose domain is
reset raises a request, the other side clears its own pointer or toggle on seeing it and answers
with an acknowledge, and the requester clears its own only when the acknowledge is back, so a
pointer never jumps while the other side still uses it. Each side stays blocked (FIFO full or
empty with level zero, ``src_ready`` low) until request and acknowledge have both fallen, and then
for three more cycles (``SETTLE``) so that the cleared pointer has passed its synchronizer and the
register that converts it to binary. Both cells take the blocking and clearing terms and the settle
count of each side from one module (``pair_reset_side``), and keep the request and acknowledge flops
themselves, because the other side reads them and the crossing check of section 2.2 knows them by
name. The Gray conversions of ``async_fifo`` and of the readout FIFO come from one package
(``gray_pkg``).

The toggle receiver copies the toggle into its echo while blocked, so it takes its reference at
release and drops a transfer that was in flight rather than replaying it. The sender also waits
for the receiver's open flag, because a receiver that asked for the reset leaves it after the
sender and would otherwise take the first transfer as its reference. The FIFO's write side shows
the read side's request as ``wr_peer_reset``. The window unit takes it as a flush and drops its
windows, holds and record queue, because the scheduler restarts its sweep tags after a ``clk_sys``
reset and an old record would otherwise match a new window.

An access in the first cycle after a reset ends is therefore refused, exactly as during the
reset, and is accepted once the crossing unblocks. The blocking lasts about 12 to 16 cycles of the
slower clock after the later release (estimate, from the two synchronizer round trips and the
settle count). Ports without a crossing behind them (the sample index, the beam-select port) work
from the first cycle after release. The unit testbenches of both cells (``tests/unit/cdc``) reset
either side alone after odd and even numbers of transfers and access the crossing in the first
cycle after release.

Three crossings of the host port differ from the cells above. A snapshot (``host_snapshot``) is a
toggle handshake whose sender offers a new payload as soon as the last one is taken. Its source's
reset also reaches ``clk_bus`` through two flops of its own, because a stopped source clock leaves
the pair reset waiting for an edge, and the snapshot counts as fresh only from the first transfer
after that reset was seen low. The QSPI command toggle (row C14) has no pair reset, because SCK
stops between transfers. Its holding registers and toggle are never reset and start at their
power-up values, and ``clk_bus`` copies the toggle into its echo while ``rst_bus`` is high, so a
command that crosses during a ``clk_bus`` reset is dropped and none is replayed at the release. The
readout FIFO (row C15) has no pair reset for the same reason. Its read side is cleared by CS_n, and
its write side is flushed in ``clk_bus`` at the end of every read (section 8.3).

4 Receive Path
==============

The receive path follows *Sweep Detector Data Formats and Arithmetic*, sections 2 and 3, bit for
bit. Every unit runs every ``clk_a`` cycle without a stall. Both streams share one sample index,
counted from the release of the ``clk_a`` reset, and a stream without valid data presents zero
samples while the index advances. The index of a sample of stream B therefore includes the latency
of the B crossing, which is set at each centring and then follows the phase of clock B (section
4.5). Every record carries the stream's restart count, so that the host can tell offsets of
different centrings apart.

The index is 32 bits wide and wraps every 8.9 s. The units compare indices through their
difference modulo 2^32 (the window unit's distances and close, the detector's hold-off end and
restart indices, the snippet store's ages), and the noise ring and the sample history are addressed
by low block bits, which run on across the wrap. Only the test for a peak without a gap needs a
state of its own. The detector sets ``gap_known`` when the index passes block 66 after the ``clk_a``
reset, which turns the test off, so a peak in the first 264 samples after a wrap keeps its gap. The
scenario index_wrap has the testbench load the index so that it wraps inside a sweep.

Deskew calibration is run once after power-on and again only on host request. A lane passes only
with an error-free run of at least ``EYE_MIN_TAPS`` DELAYF taps, which the stream input budget of
section 10.9.2 sets. Its DELAYF taps and whole-bit lane delays are kept through every reset other
than power-on that comes outside a calibration, because the board skew does not change while the radio retunes and the radio sends
no training pattern then. A reset that cuts a requested calibration short returns the lanes to the
last calibration that passed (section 9.5). A failing lane does not stop the engine. Every lane is swept and
centred, and the alignment then runs over the lanes whose eye passed, so the result of every lane
is known for board bring-up (*Sweep Detector Interface*, sections 2.2 and 4.9). With pair k
carrying bit k of the sample word, a different gearbox phase after a restart only regroups the
samples into cycles, so no retraining is needed to resume.

Every start of the engine, at power-on, on a request, on a request during a calibration and at the
release of a reset that cut short a calibration with no passing result before it, passes through
its idle state. There it sets the
lane delays to 7 and clears the lane flags and done, and LOADN of all 16 DELAYFs, which share one
line, is held low for 8 cycles with DIRECTION low. The DELAYFs are then at setting 0 whatever lane
and tap the last calibration had reached. A reset of the domain and a request both lower MOVE and
clear the engine's step counter, so a request that lands inside a DELAYF step ends it before the
load (DR-51, tested by the case step_request of the capture's unit testbench).

The engine keeps each lane's run and tap in a 16 x 22-bit LUT RAM and its swept, eye_pass,
align_done, aligned and done flags in flops, which a calibration start and the power-on reset
clear at once. The RAM has no reset, so the result port reads a lane's eye fields (run_length,
run_start and tap) only while its swept flag is set and returns 0 for them otherwise, and the
delay only while align_done or done is set. An entry of an earlier calibration therefore never
shows. A lane's entry and its swept flag are written on the same edge, when the lane has been set
to its tap, so swept is never set over an old entry. The port registers the lane number, then
forms the whole word from that one number in one cycle, flags and RAM fields together, and passes
it through one more register with no logic, so it returns one lane's word per cycle, three cycles
after its lane number, for the copy in ``clk_bus`` (section 8.4). The two plain registers are
there because the copy's source side sits with the register bus across the die.

The latencies of the receive core are given in the following table. They were measured in the
receive core's unit testbench (``make unit-detector``, seeds 1 and 2), from the cycle in which the
sample enters the receive core.

============================================================ =============== ======================
Step                                                         clk_a cycles    Condition
============================================================ =============== ======================
Look-ahead end at the detector input to det_valid            25
Look-ahead end at the receive core input to det_valid        45
det_valid to the record leaving the window unit              5               record FIFO ready
Peak sample to its record leaving the window unit            53 to 54        record FIFO ready
Peak sample to its record leaving the window unit            up to 57        record FIFO busy
Stamp cycle to the miss record, stream A                     119 to 120      no search at the close
Stamp cycle to the miss record, stream B                     130 to 131      no search at the close
Stamp cycle to the miss record, either stream                up to 142       search or queued record
============================================================ =============== ======================

4.1 SNR estimation
------------------

The SNR code of a detection compares the signal energy at the peak, \|M[p]\|^2, with the noise of
the 128-sample gap before the frame. The gap is measured on the filter output with two more
fraction bits, and its log is averaged over the sweep with a gate (*Sweep Detector Data Formats and
Arithmetic*, sections 3.6 and 3.7). The per-frame error on the model, with the noise constant over
each stream and sweeps of 16 frames, is given in the following table (1024 frames per point,
record model-dcround-2026-12-23, with the DC removal of section 4.4). Each cell gives the
percentage of frames within 1 dB of the set SNR and, after the slash, within 1 dB of the SNR of the
8-bit samples (section 4.2).

======== ============ ============ ============ ============ ============
Set SNR  Level 8      Level 16     Level 32     Level 48     Level 90
======== ============ ============ ============ ============ ============
5 dB     95.5 / 95.1  99.1 / 98.3  98.8 / 97.8  98.5 / 97.7  94.3 / 94.3
10 dB    93.8 / 93.5  99.1 / 98.7  98.7 / 98.4  99.4 / 98.9  99.1 / 98.9
15 dB    85.4 / 92.8  97.9 / 97.8  98.8 / 97.9  98.9 / 98.5  98.8 / 98.5
20 dB    11.3 / 90.9  96.2 / 98.6  98.9 / 98.6  99.3 / 98.7  98.5 / 98.0
25 dB    24.5 / 32.3  42.6 / 97.3  97.4 / 97.2  98.2 / 97.9  99.6 / 99.3
30 dB    0.0 / 100.0  11.2 / 88.3  66.6 / 95.4  93.6 / 97.8  99.0 / 98.8
35 dB    0.0 / 82.9   0.0 / 88.8   3.4 / 97.5   17.5 / 92.2  94.2 / 98.1
======== ============ ============ ============ ============ ============

With the DC removal rounded down to a whole LSB (record model-snr-2026-12-21-c), level 8 read 91.4
and 90.4% within 1 dB of the set SNR at 5 and 10 dB and 16.7% at 20 dB, level 32 read 57.8% at
30 dB, and level 16 read 81.9% within 1 dB of the 8-bit SNR at 35 dB. No other cell moved by more
than 5 points.

Where the noise is set per frame, as in the DR-2 cases, the gate restarts the average at almost
every frame, and one gap of 128 samples sets each frame's noise with a scatter of about 0.6 dB.
The DR-2 target of 1 dB per frame is then missed (section 13).

The frame's own energy was measured as a third way to take the noise, with the same detections
(record model-snr-2026-12-21-c). With the 128 products of the peak written as
d_j = c_j a_j e^(j phi) + e_j, where a_j >= 0 is the signal part of term j and e_j its noise, and
a_m the mean of the a_j, the excess of the frame energy over the signal energy is

- P - \|M\|^2 / 128 = 128 var(a) + 2 sum (a_j - a_m) Re(c_j e_j e^(-j phi)) + sum \|e_j\|^2 - \|sum c_j e_j\|^2 / 128

The first part is the signal's own spread. With the chip pulse and the channel filter the
products of a clean frame differ from chip to chip, and \|M\|^2 reaches only 0.72 to 0.87 of
128 P over the sampling phase, so this part is 0.15 to 0.39 of \|M\|^2 / 128. The second part
holds the first-order products of signal and noise. They cancel between P and \|M\|^2 only where
every a_j is equal, and here they remain with the weight a_j - a_m. The third part is the noise
energy with 127 degrees of freedom, 127 (2 S N + N^2) for signal S and noise N per sample of the
filter output, about 2 / SNR of the signal term. The signal's spread is therefore as large as
the noise at a filter output SNR of 7 to 9 dB. At high SNR the noise is a small difference of two
large numbers. P and \|M\|^2 are exact integers, so nothing is lost in the subtraction, but the
spread and not the noise sets the difference. Three forms were measured, and their errors are
given in the following table.

=========================== ============================================ =========================
Form                        Error at levels 8 to 90                      dr2_alternating outside
=========================== ============================================ =========================
excess as above             -2.8 to -5.5 dB at 10 dB, -11.3 to -14.9 dB  29 of 32
                            at 20 dB, -26.1 to -29.8 dB at 35 dB
less a fixed share          negative where the spread is below the       30 of 32
\|M\|^2 / 4                 share, scatter 4.6 to 34 dB from 10 dB at
                            levels 16 to 90
energy at right angles      -1.1 to -2.0 dB at 20 dB and -8.9 to -12.8   19 of 32
to M (needs sum d^2)        dB at 35 dB at levels 32 to 90, erratic at
                            levels 8 and 16
=========================== ============================================ =========================

That table is of the DC removal rounded down. With the DC removal of section 4.4 the excess reads
-2.8 to -4.9 dB at 10 dB, -11.3 to -13.9 dB at 20 dB and -26.1 to -28.9 dB at 35 dB, the energy at
right angles -1.0 to -1.7 dB at 20 dB and -8.7 to -11.5 dB at 35 dB at levels 32 to 90, and 28 and
17 of 32 records of dr2_alternating fall outside (record model-dcround-2026-12-23).

The part at right angles to M holds no signal spread, but it needs a second energy sum in the
correlator. A carrier offset turns the filtered chips against each other, and at 2 MHz a clean
frame at level 90 puts 3.8e-4 to 4.7e-4 of P into that part, against 1.6e-4 to 1.8e-4 without an
offset, as much as the noise at about 30 dB. None of the forms gains on the gap estimate, so the
gap estimate stays.

4.2 Quantization floor
----------------------

The 8-bit input rounds each rail to a whole LSB, which adds 1/12 LSB^2 per rail, 1/6 LSB^2 per
complex sample, to the set noise sigma^2 = L^2 / 10^(S/10) of a frame at level L (rms, in LSB) and
set SNR S. The SNR of the 8-bit samples is therefore

- SNR_8 = 10 log10(L^2 / (sigma^2 + 1/6)), at most 10 log10(6 L^2)

which is 25.8 dB at level 8, 31.9 dB at 16, 37.9 dB at 32, 41.4 dB at 48 and 46.9 dB at 90. No
receiver behind the pins can remove the rounding, so a reading that follows the samples lies
10 log10(1 + 10^(S/10) / (6 L^2)) dB below the set SNR in the mean, as given in the following
table.

========== ========= ========= ========= =========
Level      20 dB     25 dB     30 dB     35 dB
========== ========= ========= ========= =========
8          1.01      2.61      5.57      9.65
16         0.27      0.81      2.18      4.86
32         0.07      0.22      0.65      1.80
48         0.03      0.10      0.30      0.89
90         0.01      0.03      0.09      0.27
========== ========= ========= ========= =========

At level 90, 2.7% of the samples of a 35 dB frame sit at full scale, so clipping adds to the
rounding, and the SNR measured on the 8-bit samples of such frames is 33.5 dB against the 34.7 dB
of the formula. The pass criterion of DR-2 stays the set SNR. Above 25 dB most of the residual is this floor, for example 66.6% of
frames within 1 dB of the set SNR and 95.4% of the SNR of the 8-bit samples at level 32 and 30 dB
(section 4.1, record model-dcround-2026-12-23).

4.3 Detections without gap noise
--------------------------------

A detection has gap noise only when every sample of its noise window was taken since the last
``clk_a`` reset and its stream had data in every cycle of the window. The window of a peak p
covers the cycles (p >> 2) - 97 to (p >> 2) - 66, which start 388 to 391 samples and end 261 to
264 samples before the peak, so a frame has gap noise when its stream had data for about 130
samples before its first chip. Every other detection reports SNR code 0 and leaves the sweep's noise average as
it was. Its peak, CFO and timing offset are measured as usual. A measured SNR is never below
code 1, so code 0 in a detect record always means that the SNR was not measured. The slot of such
a detection ranks below every slot in which either stream measured an SNR and above every slot
without a detection, and equal keys go by slot, lower first, as for every key. It reaches the
beam-select port, with bs_snr 0, only when fewer than min(8, slot count) slots have a measured
SNR.

The cases in which a stream has no data are given in the following table. The cycles with data
are those in which the capture's valid flag (stream A) or the B crossing's live flag (stream B)
is high at the receive core.

================================== ============================== ==================================
Event                              Cycles without data            Detections without gap noise
================================== ============================== ==================================
``clk_a`` reset (power-on, a reset the index restarts at 0, and     peaks below index 420 on stream A
of ``clk_a`` alone, the return of  stream A has data from cycle 8 and 456 on stream B
clock A)                           and stream B from cycle 17
                                   (reset_a, stop_a_last)
return of clock B, or a slip of    from the crossing's underrun   stream B peaks whose window
the B crossing                     until it has refilled          reaches into those cycles
end of a calibration (power-on or  every cycle before             peaks whose window starts before
host request)                      calibration ends               the first cycle with data
wrap of the sample index at 2^32,  none                           none (index_wrap)
every 8.95 s
================================== ============================== ==================================

After a ``clk_a`` reset the detector also tests the peak's block against ``NOISE_LAG`` until the
index first passes it (``gap_known``), which keeps the noise ring entries written before the reset
from being read. After a wrap of the index the ring holds entries written since the reset, so a
peak keeps its gap. The top-level testbench shows
the clock B case in stop_b_last. The first stream B frame of the fourth sweep, set at 31 dB, has
cycles without data in its window after clock B returns. It read 36.75 dB under the earlier rule
and now reads code 0. Its slot takes stream A's reading of 29.75 dB and is still ranked first. The model takes the
cycles with data as an input, and the testbench passes it the flags it logs at the receive core.
stop_a_next_frame_b shows the refill of the B crossing after a return of clock A. Its stream B
peaks at samples 392 and 441 after the ``clk_a`` reset have windows that start after the reset
and hold 16 and 4 of the cycles before stream B's first data in cycle 17, and both read code 0.
A peak at sample 476 has a whole window and reads its SNR (runs/tb-2026-12-23-stop-a-next-frame-b).

4.4 Frequency offset
--------------------

The CFO code of a detection is the CORDIC angle of Mu at its peak times the gain ``CFO_GAIN`` /
4096 (1.04419), rounded to the nearest code and saturated at the ends of the code range (*Sweep
Detector Data Formats and Arithmetic*, sections 3.4 and 3.8). Mu is the frame metric of the product
before its rounding by ``DIFF_SHIFT``, so the CFO keeps the six bits that d drops. The peak is the
one that M found, and M, the detection, the SNR and the timing offset do not depend on Mu. The
correlator forms Mu as 64 M + E, where E is the correlation of the product's residual (-32 to 31)
by a second Golay pair of 6 + k bits in stage k, whose longest stage delay and Ca delay take 5
more EBRs per stream. The frame detector adds E to M one stage after it registers M and carries
the 23-bit Mu to a 25-bit CORDIC. The gain lives in the CORDIC's angle constants and the rounding
half in its start value. No multiplier is added, and every latency of this section is unchanged.

Out of context at 160 MHz the frame detector routes at 168.8 to 183.4 MHz on seeds 1 to 4 with
8,195 packed LUT4 and 6,847 flip-flops, against 177.9 to 185.3 MHz, 7,541 LUT4 and 6,342
flip-flops with the rounded product (record model-cfo-levels-2026-12-22). The worst paths of
seeds 2 and 3 are routes from a CORDIC y register to the next angle stage and to the saturated
code, and those of seeds 1 and 4 lie in the noise path.

Without the gain the angle reads 4.2% low. The channel filter's response falls across the chips'
band, and an offset moves that band off centre, so the filter weakens the far side of the spectrum
more than the near side and the phase step between chips falls short of the offset. The ratio of
reading to offset was 0.956 to 0.961 from 10 to 60 MHz at 30 dB on levels 32 and 90 with the
rounded product (record model-cfo-2026-12-22), so one gain corrects that span. Beyond it the
filter cuts into the band itself, and the ratio rises to 0.978 at 90 MHz and 1.018 at 110 MHz.
``CFO_GAIN`` is 4096 divided by the least-squares ratio of 30,720 frames at +-5 to +-40 MHz, 30 dB
and levels 32, 64 and 90 (0.95778 with Mu), rounded.

The requirements name no CFO range. A product of samples one chip apart measures +-120 MHz without
ambiguity, but the channel filter narrows the offsets at which frames are found at the -3 dB
detection limit. The share of frames found at -3 dB SNR is given in the following table, for 1,024
frames of each offset, half of them negative (512 at 0 MHz).

=========== ========== ========== ========== ========== ========== ==========
Level (rms) 0 MHz      10 MHz     20 MHz     30 MHz     40 MHz     60 MHz
=========== ========== ========== ========== ========== ========== ==========
8           0.9961     0.9980     0.9922     0.9912     0.9580     0.6357
32          0.9980     1.0000     1.0000     0.9971     0.9863     0.7998
90          0.9980     0.9980     0.9961     0.9932     0.9795     0.8066
=========== ========== ========== ========== ========== ========== ==========

The specified CFO range is therefore +-20 MHz, inside which at least 99.2% of frames are found at -3
dB. The CFO accuracy below holds for frames of the transmitter model (raised-cosine chips with
roll-off 0.5, 1 us apart), each with a fractional delay uniform over one sample and a uniform
carrier phase, and one fixed offset per set of frames. The error of a frame is its code less the
offset in codes, and a frame counts when its detection peak lies within 2 samples of its last chip.
Inside +-20 MHz at input levels of 8 to 90 (run at 8, 12, 16, 24, 32, 48, 64 and 90), every set of
at least 256 frames at one offset and one SNR of the following table must meet the bounds given for
that SNR. Levels 8 and 12 meet them only with the DC removal of *Sweep Detector Data Formats and
Arithmetic*, section 3.1 (end of this section).

=========== ============================= =============================
SNR (dB)    Mean error of the set         Rms error of the set
=========== ============================= =============================
20, 30, 35  within +-40 codes (146 kHz)   at most 80 codes (293 kHz)
10          within +-40 codes (146 kHz)   at most 128 codes (469 kHz)
5           within +-80 codes (293 kHz)   at most 224 codes (820 kHz)
0           not bounded                   at most 512 codes (1.875 MHz)
-3          not bounded                   at most 900 codes (3.296 MHz)
=========== ============================= =============================

The bounds were set with margin from record model-cfo-2026-12-22. Record
model-cfo-levels-2026-12-22 ran the sets of the accuracy test (272 frames sent at each of -20,
-12.5, -5, -1, 3.5, 11 and 20 MHz) at every level, with the rounded product (before) and with Mu
(after). The largest \|mean\| and rms error of one set over those offsets are given in the
following table, in codes.

=========== ======== ============ =========== =========== ==========
Level (rms) SNR (dB) Mean, before Mean, after Rms, before Rms, after
=========== ======== ============ =========== =========== ==========
32 to 90    20 to 35 14.4         14.3        48.6        45.5
32 to 90    10       23.5         22.7        101.2       101.0
32 to 90    5        39.8         39.0        185.5       184.5
32 to 90    0        100.1        99.0        450.7       448.1
32 to 90    -3       200.5        198.5       791.9       792.3
24          20 to 35 76.6         8.5         96.8        45.9
24          10       14.5         11.2        107.6       95.6
24          5        25.4         25.9        190.6       189.0
24          0        72.5         65.5        431.8       431.6
24          -3       190.4        193.2       806.3       804.7
16          20 to 35 174.2        6.8         201.7       49.5
16          10       33.4         20.3        140.7       102.6
16          5        53.0         44.2        229.3       196.3
16          0        133.8        117.0       464.1       454.2
16          -3       194.3        177.0       763.1       757.9
12          20 to 35 822.9        7.0         842.8       61.7
12          10       150.2        21.0        259.6       110.4
12          5        63.6         31.7        277.7       196.1
12          0        120.5        121.0       504.8       458.6
12          -3       239.8        215.7       809.8       782.3
8           20 to 35 2,407.2      35.2        2,423.7     102.7
8           10       1,363.7      23.7        1,431.3     131.3
8           5        560.8        64.0        736.1       208.7
8           0        223.3        114.0       655.5       451.1
8           -3       248.5        178.0       930.4       858.2
=========== ======== ============ =========== =========== ==========

At the offsets of the accuracy test every set of levels 12 to 90 meets its bounds. At level 8 the
four sets at -1 MHz and 10 to 35 dB miss the rms bound (86.8, 89.6 and 102.7 codes at 35, 30 and
20 dB against 80, and 131.3 at 10 dB against 128), while their means stay within 2.4 codes. The
same record also ran every offset from -20 to 20 MHz in steps of 0.5 MHz at 5 to 35 dB. On that grid every set of levels 16 to 90 meets
its bounds, the closest being 78.2 codes rms at level 16, 0 MHz and 20 dB. At level 12, 24 of 405
sets miss an rms bound, at 0 and 0.5 MHz and from 14 to 16 MHz of either sign (up to 103.5 codes
at 14.5 MHz and 20 dB).
At level 8, 77 of 405 sets miss one, near 0 MHz, near +-15 MHz and at a few other offsets (up to
155.2 codes at 0 MHz and 35 dB, and 241.4 against 224 at -15 MHz and 5 dB).

The mean also depends on the sampling phase of the chips. Sets at one fixed fractional delay read
-30 to +90 codes off at 20 MHz, 30 dB and level 32 (up to 1.6% of the offset), so the bounds hold
for a delay uniform over one sample and not for each phase alone. At 0 and -3 dB the noise also
pulls the reading toward zero at level 32, by up to 99 and 199 codes at +-20 MHz, which the gain
does not take out.

Outside the specified range the gain helps up to 60 MHz. From 30 to 60 MHz at levels 32 and 90 and
10 to 30 dB, the mean error of each offset is within 51 codes (187 kHz), against 337 to 733 codes
of the plain angle (record model-cfo-2026-12-22). At 70 to 110 MHz the reading runs high, by up to
1,894 codes (6.93 MHz) at 110 MHz. At 90 MHz the gain does no better than the plain angle did, and
above it does worse (1,070 to 1,089 against 115 to 129 codes at 100 MHz, and up to 1,894 against
547 at 110 MHz), because the plain ratio has come back to 1 there. At +-120 MHz the codes sit at
the saturated ends.

The CORDIC keeps no guard bits below the integer Mu. Mu carries the six bits below M, so at a
given level its magnitude is 64 times that of M, and the CORDIC's own error is that of the old
path at a 64 times larger \|M\|. The largest difference between the code and the exact angle of
the integer Mu times the gain, over 4096 angles at each magnitude, is given in the following table.

=========== ====== ====== ====== ====== ====== ====== ====== ========= =========
\|Mu\|      512    1024   2048   4096   8192   16384  65536  1048576   4190208
=========== ====== ====== ====== ====== ====== ====== ====== ========= =========
Codes       51     36     16     8      5      3      2      2         2
kHz         188    132    57     29     19     11     7      7         7
=========== ====== ====== ====== ====== ====== ====== ====== ========= =========

The median \|Mu\| at a peak is about 6,000 at level 8, 24,000 at level 16 and 95,000 at level 32.
With the exact angle in place of the CORDIC, the rms error of the same detections at 10 and 30 dB
changes by at most 0.2 codes at any level from 8 to 90, so guard bits were not added.

At levels 8 and 12 the DC removal sets the residual error. When it subtracted its running mean
rounded down to an integer, a mean just below zero subtracted -1 and left a DC of one LSB on that
rail of y. Against chips of 8 or 12 LSB rms that DC is large, and its products with the chips enter
Mu by an amount that depends on the offset. The sets that missed a bound lay near 0 MHz and near
+-15 MHz, where the phase step between chips is zero or 1/16 of a turn. Neither the exact angle of
Mu in place of the CORDIC nor the product taken on the filter output g moved the level-8 sets at -1
MHz by more than 6 codes (record model-cfo-levels-2026-12-22), so the cause lies before the
product.

The DC removal therefore keeps two fraction bits of its mean in y, rounds the mean to nearest, and
lets its state sum the block mean of y (*Sweep Detector Data Formats and Arithmetic*, sections 3.1
and 3.2). A state step rounded down held the state about 1/8 LSB low on a noisy input, which
rounding the mean alone does not take out. A state step rounded to nearest has a dead band of one
mean step, and a constant input stops the state at its edge, where the mean rounds one quarter LSB
away. It left -0.25 LSB in y at x = -3 or -128, and -0.09 to -0.13 LSB with 0.3 LSB rms of noise
per rail. The integrating step has no dead band, and on the same inputs it leaves at most 0.0004
LSB (record model-dcround-2026-12-23). Six forms were run on the model over every offset from -20
to 20 MHz in steps of 0.5 MHz at 5 to 35 dB and levels 8 and 12, 810 sets each. The results are
given in the following table, with the largest rms of a level-8 set at 20 to 35 dB.

============================================ ========== ================= =========================
DC removal                                   Sets out   Level 8, 20 to 35 Level 8, 0 MHz, 35 dB,
                                                        dB, worst rms     other seeds, max rms
============================================ ========== ================= =========================
Mean rounded down, step rounded down         101        155.2             not run
Mean rounded to nearest, step rounded down   1          84.0              not run
Mean and step rounded to nearest             0          75.2              83.5 of 16, 3 above 80
Two fraction bits, mean rounded              0          77.6              80.7 of 48, 1 above 80
Two fraction bits, mean and step rounded     0          66.1              76.3 of 48
Two fraction bits, integrating step          0          66.1              76.4 of 48
============================================ ========== ================= =========================

The third form meets every bound on the grid but misses the bound at level 8, 0 MHz and 35 dB on 3
of 16 other seeds, and the fourth on 1 of 48. The last two read alike on the grid and on the other
seeds (at most 69.7 and 69.8 codes at 30 dB), because during frames the chips dither the state.
The difference shows after an idle stretch. Sets were run whose first 16 frames follow 40,960
samples (85 us) of a constant -3 LSB, or of 0.1 or -0.2 LSB with 0.3 LSB rms of noise, with the same
DC on the frames, at level 8, 0 and -15 MHz, 20 and 35 dB, and 48 seeds each. Pooled over the seeds,
the integrating step reads within 0.4 codes rms of the rounded step in all 12 cases (46.8 to 59.1
codes), so it is at least as good on frames and removes the residue, and it is the form specified.
With four fraction bits the rounded step read at most 71.9 and 67.8 codes at 35 and 30 dB on the
other seeds, which does not justify two more bits of filter width.

With the integrating step, the worst level-12 set of the grid at 20 to 35 dB reads 62.4 codes (+15
MHz, 35 dB), and the worst of levels 8 and 12 at 5 and 10 dB are 204.4 codes against 224 and 103.4
against 128. The grid at levels 16 to 90 (2,430 sets) also stays inside every bound, and its worst
rms at 20 to 35 dB is 52.5 codes at level 16 (78.2 with the DC removal rounded down) and 54.9 at
levels 32 to 90. On the sets of the accuracy test, 392 sets at levels 8 to 90, every set meets its
bounds (4 missed before), and the largest rms at 20 to 35 dB is 53.9 codes at level 8 and 52.8 at
level 12.

The change moves every sample after the DC removal, so detection and SNR were run again on the model
before and after it (record model-dcround-2026-12-23). From -3 dB up the share of frames found on
their last chip differs by at most two of 1,024 at a point, and at -6 dB it moves from 0.6455 to
0.6396. Noise alone gives the same 0 to 5e-4 detections per 480-sample window, and the threshold
test 8 detections in 30,000 windows instead of 11. The SNR figures of sections 4.1 and 4.2 are
those of this arithmetic. On the DR-2 cases, 2 of 32 records of dr2_alternating and 51 of 256 of
dr2_full read outside 1 dB on the model (3 and 57 before), and the order of test_dr2_order is
kept, so DR-2 stays missed. The testbench runs of the RTL read 2 of 32 and 53 of 256 (3.00 dB low
to 1.78 dB high), against 57 of 256 with the DC removal rounded down. The measurement builds its
windows and noise restarts from the frame positions instead of taking those of the run, which is
the likely cause of the two records, and it was not traced further.

In the RTL, y is 11 bits, the filter's symmetric pair sums are 12 bits, which fit the 18-bit
multiplier inputs, and its sums 19 bits. f is rounded at bit 9 and g at bit 7. The state register
holds D + 2^9 and starts at 2^9, so the mean rounded to nearest is a plain shift and no carry chain
lies ahead of the pair adders that y feeds in the same cycle. The register takes S_b less that
shifted mean each block. No latency changes. Out of context at 160 MHz the front end
(``make ooc UNIT=rx_frontend FREQ=160``, seed 1) routes at 232.2 MHz with 1,783 packed LUT4 and
1,216 flip-flops, against 225.1 MHz, 1,641 LUT4 and 1,108 flip-flops with the DC removal rounded
down, and the 32 multipliers are unchanged. Its worst path runs from the state register through
the mean and y into a pair register (4.31 ns, 12 levels). ``make pack`` of the whole image counts
46,935 LUT4, 43,269 flip-flops, 160 DP16KD and 132 MULT18X18D, against 46,671, 43,053, 160 and 132
on seed 1 of release 1.2 (record model-dcround-2026-12-23). ``make pnr`` on seeds 1 to 4 meets
every clock with every check of the stage passing. ``clk_a`` reads 122.0, 137.3, 127.0 and 120.8
MHz (1.7, 14.4, 5.8 and 0.6%), against 126.6, 126.4, 121.4 and 129.6 MHz in release 1.2, and
``clk_sys`` 98.3 to 117.9 MHz. No worst ``clk_a`` path of a seed lies in the front end. Seeds 1, 3
and 4 end on routes of one level in stream B's frame detector (its reset register and its lane
pick), and seed 2 on a multiplier of stream A's detector.

4.5 Stream B crossing
---------------------

Stream B's words cross from ``clk_b`` into ``clk_a`` through a 16-word asynchronous FIFO
(``b_crossing``, row C1), written with a word in every ``clk_b`` cycle and read in every ``clk_a``
cycle. Each side sees the other's pointer through two flops and a conversion register. After the
FIFO's pair reset the read side waits until its view of the level reaches 5 and then reads one
word per cycle. That start is the centring. Counted from the RTL, a word is read on the ``clk_a``
edge 10 - w cycles after the ``clk_b`` edge that writes it, where w is the time from a ``clk_a``
edge to the next ``clk_b`` edge at the centring, in ``clk_a`` cycles (0 <= w < 1). The latency
therefore lies between 9 and 10 cycles (75.0 to 83.3 ns) and is set by the phase of clock B,
which is free.

The read side takes the FIFO as empty when a write has not been seen 3 cycles ahead of its read,
and the write side takes it as full when the read of the word 16 places back has not been seen 3
cycles ahead of the write. The crossing therefore underruns when the latency falls to 3 cycles
and overflows when it reaches 13. Either is a slip. The crossing counts it in
SLIPS_B, resets the FIFO pair and presents zero samples until it has refilled and centres again.
The restart count of stream B increments at that centring.

Between centrings the reads keep their cycles while the writes move with clock B, so a wander of
clock B against clock A changes the latency by the same time. The latency gains or loses a whole
cycle each time clock B's edges pass clock A's, with no recentring and no change of the restart
count. The crossing slips once clock B has moved 7 - w cycles later or 3 + w cycles earlier than
at the centring, which is 50.0 to 58.3 ns later (6 to 7 cycles of ``clk_a`` or ``clk_b``, 12 to
14 cycles of the 240 MHz forwarded clock) or 25.0 to 33.3 ns earlier (3 to 4 and 6 to 8 cycles).
A sample of stream B takes the index of the cycle in which it is read, so the index of a sample
that reaches the pins at a given time falls by one for every bit period (2.083 ns) that clock B
moves later and rises by one for every bit period that it moves earlier. The offsets of stream B
move with it (section 10.2).

The scenario wander_b_full moves clock B 45 ns either way against clock A over 500 us. Its
crossing slipped after clock B had moved 27.9 and 33.2 ns earlier and 50.1 ns later than at the
centring before, within 0.05 ns of 3 + w and 7 - w of those centrings (top-level testbench on the
RTL of commit 6f9d095).

5 Windows, Scheduler and Timeouts
=================================

5.1 Windows
-----------

The frame-start pin is stamped in ``clk_a`` and, separately, taken by the scheduler in ``clk_sys``,
which sends one window message per frame with the slot, the sweep tag and the buffer number. The
window unit opens one window per stream with the most recent stamp s, accepting peaks in
[s + T - ``WIN_EARLY``, s + T + ``WIN_LATE``], with T = ``T_NOM_A`` (277) for stream A and
``T_NOM_B`` (322) for stream B. Stream A accepts [s + 229, s + 333] and stream B
[s + 274, s + 378]. T is a delay from the stamp to the peak of a frame on time at the pins, and
the offsets that such frames read on each stream are derived in section 10.2.

The stamp always reaches the window unit before its message. The stamp holds the sample index two or
three ``clk_a`` cycles after the pin (at most 25 ns) and is registered once with that index before
the windows use it, so it is delivered at most 33.3 ns after the pin. The register keeps the pin's
synchronizer, which is placed by the pin, apart from the window edges, whose sums are loaded in
the same edge as the stamp and held until the next one, so that an open writes registers to the
window entries through no multiplexer. The message takes at least two ``clk_sys`` cycles of synchronizer, one of scheduler
and two ``clk_a`` cycles of toggle synchronizer (at least 50 ns). A message sent at the send limit
of section 3.3 reaches ``clk_a`` about 0.79 us after the pin edge, and the window unit registers it
once on arrival, so it opens its window about 0.80 us after the pin edge. The earliest detection
that a window accepts (peak at s + 229 on stream A) is reported no earlier than about 0.86 us after
it (estimate), about 7 ``clk_a`` cycles later. The owner search takes three stages, counted from
the cycle c in which the detection reaches the window unit, as given in the following table.

======= ================================================ ==========================================
Cycle   Stage                                            Windows left out
======= ================================================ ==========================================
c       distance of the peak from every window's early   none yet
        edge
c + 1   candidates registered: distance within the       a window opened in cycle c (its distance
        window and window live                           was taken on the old edges) or in c + 1
                                                         (not yet live)
c + 2   owner: first candidate from the head, and its    none more
        found flag
======= ================================================ ==========================================

A window is thus in the search of a detection when it opens (its entry written, one cycle after
its message arrives) in cycle c - 1 or earlier, so its message must arrive at least two cycles
before the detection. At the send limit it opens about 7 cycles before the earliest detection it
accepts, so it is open, and in the search, before any detection it accepts.

The owner search reads the candidates one cycle after the live flags, so a close in cycle c + 1
can clear the live flag of a candidate. Such a window is never in the detection's range, because a
detection whose search started inside a window holds that window's close until it is reported,
and the end test runs one stage behind the detection. The search therefore finds the same owner as
one made on the live flags of cycle c + 2. The candidate test was moved into stage c + 1 from
stage c + 2, where it added a level of logic to the worst ``clk_a`` path of seed 2 of the release
1.1 run (eight cells, 7.99 ns). A separate stage for the owner search would leave out a window
opened in cycle c + 2 as well, which the margin of 7 cycles would still cover, but it would delay
every record by one cycle and take the early-frame case of section 10.1 to 995.2 ns, so it was
not added.

Consecutive windows do not overlap, since window k of stream B ends at s + 378 and window k+1
starts at s + 476 + 274 at the earliest.

A window with no detection closes once the detector's search has passed s + T + ``WIN_LATE`` +
``LOOKAHEAD``, with a miss record. A detection whose search has started inside the window holds the
close until it is reported.

5.2 Closing windows and the backstop timeout
--------------------------------------------

The scheduler keeps up to four open windows in a queue, in the order they opened. Each window's
age counts ``clk_sys`` cycles from the synchronized frame-start edge, and the head of the queue
retires when both expected records are in or when the window has expired. A missing record is
then replaced by one of kind lost. A record that arrives for a window that has already retired
matches nothing and is counted. A frame start that finds all four entries in use takes no slot and
is counted. Stream B is always expected, because its windows run on ``clk_a`` and always give a
record (the scheduler's ``b_live`` input is tied high at the top level).

A window expires in two ways:

- When the ``clk_a`` domain is down (clock A seen stopped, its restart sequence running, or a
  soft-reset hold, section 9) and the record FIFO has drained, every open window expires at once.
  A ``clk_a`` domain that is down stops both receive chains, so no record of an open window can
  come, and only the scheduler can complete those slots.
- When its age reaches ``TIMEOUT_CYCLES``, 125 cycles. This backstop acts only on a record lost in
  another way: a message past its send limit, or a record dropped at a full record FIFO.

The scheduler takes the ``clk_a`` domain as up only 12 ``clk_sys`` cycles (133 ns) after the
capture sequencer releases it (``UP_GUARD`` of ``reset_ctrl``), and as down from the cycle after
the sequencer takes it down. The guard makes sure that the window unit stamps every frame start
whose window the scheduler opens with the domain up. Counted from the RTL, the window unit leaves
reset at most 3 ``clk_a`` cycles (25 ns) after the release request (two synchronizer flops and the
receive core's reset copy) and stamps an edge of the frame-start pin that reaches its synchronizer
one cycle later, so every edge from 25 ns after the request on is stamped. The scheduler opens a
window at most 5 ``clk_sys`` cycles after the edge when the first synchronizer flop takes it one
cycle late, so a window that it opens with the domain up belongs to an edge at least
133 - 55.6 = 77.8 ns after the request, 52.8 ns after the window unit is ready. The guard model of
section 12 passes from an ``UP_GUARD`` of 8 cycles, so the 12 of the RTL keep 4 cycles in hand.
An edge that the scheduler sees earlier takes its slot while the domain is still down, and the slot
closes with lost records at once. Without the guard a frame start in the last 50 ns before the
window unit's release was not stamped, and its slot waited for the backstop (design review, DR-43).

Neither loss can happen in legal operation, with frame starts at least 1 us apart and no reset.
The scheduler pops a record in every ``clk_sys`` cycle in which the record FIFO is not empty, while
a frame gives one record per stream against 90 ``clk_sys`` cycles between frames, so the 16-deep
FIFO holds at most two records. It shows full only while its pair reset blocks it, after a reset
of ``clk_a`` or ``clk_sys``. A window message waits only for the toggle round trip of the message
before it, about 3 ``clk_a`` and 3 ``clk_sys`` cycles (6 ``clk_sys`` cycles, counted from the
registers of ``toggle_handshake``), far inside the 64-cycle send limit, unless a reset blocks the
crossing. A reset or stop of ``clk_a`` takes the domain down and closes its windows at once, and a
``clk_sys`` reset drops the sweep, so the backstop is reached only on frame starts less than 1 us
apart or on a crossing blocked by a reset for longer than the domain is down (about 16 cycles of
the slower clock after the release, section 3.4, against the 64-cycle limit). Both are error
cases. The slot then closes with lost records, counted in RECORDS_LOST, and the push ends after
the 1 us limit (section 10.1). Every scenario of the top-level testbench without a stop or reset
compares each slot's record kinds with the model, so a lost record in legal operation fails it.

The backstop must fire after the latest legal record, which is a miss held back by a search that
starts on the late edge of stream B's window. The scheduler derives the timeout from that record,
as given in the following table.

========================================================== ================== ===========
Step                                                       Figure             Time
========================================================== ================== ===========
frame-start pin to the stamp                               STAMP_SYNC_NS      25 ns
stamp to the late edge of stream B's window                322 + 56 samples   787.5 ns
late edge to the held miss record, 55 cycles of a          63 clk_a cycles    525.0 ns
detection there, 4 of look-ahead and 4 of queue
record FIFO to clk_sys                                     RECORD_CROSSING_NS 45 ns
latest legal record after the pin edge                     sum                1382.5 ns
timeout, rounded up at 90 MHz                              TIMEOUT_CYCLES     125 cycles
========================================================== ================== ===========

The age starts 3 to 4 cycles after the pin edge, so the timeout fires 1422 to 1433 ns after the
pin edge, at least 39 ns after the latest legal record. The scheduler's unit testbench
(``latest-record`` case) books a record 1383 ns after the pin edge and loses one 60 ns later.

A stopped clock B does not need the timeout. Stream B then presents zero samples, its windows
close on time in ``clk_a`` with miss records, because the window unit runs on ``clk_a`` with the
shared sample index, and its slots complete as usual. The case of clock B stopping during the last
frame of a sweep is therefore the missed-frame case of section 10.1 (scenario stop_b_last).

5.3 Sweeps
----------

A sweep begins at a rising edge of sweep start, and the slot count is taken from its register then.
A value of 0 counts as 1 and a value above ``SLOTS_MAX`` as ``SLOTS_MAX``, and a later write takes
effect at the next sweep start. Each following frame start takes the next slot and the sector ID on
the control lines. Sweep start and frame start each pass two synchronizer flops and an edge
register, and each acts one ``clk_sys`` cycle after its synchronized edge is seen, 3 to 4 cycles
(33.3 to 44.4 ns) after the edge reaches the first flop, or one cycle later when that flop resolves
late. A sweep start seen one cycle before a frame start is taken first, and the frame start takes
slot 0 of the new sweep. A sweep start seen in the same cycle as the frame start that completes the
sweep in progress, or one cycle after it, begins the next sweep one cycle after that frame start,
because the data formats (section 6) give no least time from a sweep's last frame start to the next
sweep start. On the routed seeds the sector ID must be stable from 12.8 to 27.8 ns after
the pin edge, inside its stable window (section 10.9.6). The sweep is complete at the frame start
that fills the slot count, and its last windows drain under its sweep tag while the next sweep
starts.

The following cases are counted and otherwise have no effect: a frame start outside a sweep, a frame
start beyond the slot count, and a frame start whose synchronized edge is seen in the same
``clk_sys`` cycle as that of a sweep start without completing the sweep in progress (the sweep start
is taken and the frame start is not). A
sweep start that arrives before the sweep is complete aborts it with a flag and a count. The aborted
sweep's keys are cleared from the ranker before the next sweep's first insert, and its partly
written buffer is never handed to the host. Sector IDs are stored as given, so a repeated sector ID
gives two slots with the same sector, each ranked on its own, and both can appear on the beam-select
port (scenario sweep_corners).

6 Metric Table, Ranker and Buffers
==================================

6.1 Ranker
----------

The ranker is a sorted register array with one cell per slot (``SLOTS_MAX`` cells, 140). A cell
holds the valid bit, the 9-bit key and the inverted slot number, so one unsigned compare gives the
order of *Sweep Detector Data Formats and Arithmetic*, section 5, including slot order for equal
keys. A new key is compared with every cell at once and inserted. The key broadcast is registered
per group of 16 cells (nine groups, the last of 12) so that the compare-and-insert loop closes at
90 MHz. When the last slot is inserted, the order is copied in one cycle to one of two shadow
arrays, and the array is free for the next sweep at once. The order then streams out of the
shadow, best first, one entry per cycle, to the rank write-back and to the beam-select port. From
the pop of the sweep's last record to the eighth beam-select strobe takes 22 ``clk_sys`` cycles
(244.4 ns), checked in the scheduler's unit testbench (cases full, b2b-coincident, b2b-ahead,
b-not-live, after-reset and long-then-single).

Ranks 8 and up take the table's write port only when no slot write waits, so a 140-slot order
takes about 153 cycles (1.70 us) to stream out. With one shadow, the copy of a one-slot sweep that
follows within about 1 us waited for that drain, and its push ended about 1.43 us after its last
chip (design review, DR-38). The copy therefore goes to the shadow that is empty, and the newer
order streams out ahead of what is left of the older one, which resumes once the newer is out.
Before the copy the ranker stops streaming and lets its two-entry output stage empty, at most a
few cycles. A copy finds both shadows busy only if three sweeps end within about 1.7 us, which
needs frames less than 1 us apart. The stream then goes on with the newer of the two busy orders,
which empties first, and the copy takes its shadow. One entry of the oldest order can leave in the
cycle in which the newer shadow empties, ahead of the copied order (read from the RTL, not checked
by the model of section 12).

When the two orders belong to the same table buffer, the older sweep was waiting for the host's
release and the newer one has overwritten it (section 6.4), so it will never be handed over. The
copy then drops what is left of the older order, because its late rank write-back would rewrite
word 0 of slots that the newer sweep has already written. Orders of different buffers are both
written back in full, each to its own buffer.

6.2 Metric table
----------------

The metric table holds one 32-byte entry per slot, four 64-bit words, in two buffers of
``SLOTS_MAX`` entries (layout in *Sweep Detector Interface*). The write port in ``clk_sys`` takes
one word per cycle. A slot's four words are written when its window retires, with the rank field
at 0xFF. The rank write-back then rewrites word 0 of every slot with its rank, in rank order, from
a copy of word 0 kept per sweep tag and slot, so no word is ever read back. The first eight ranks
take the port ahead of a slot write, because they also feed the beam-select port, and the others
take it when no slot write waits.

A registered write stage sits ahead of the ECC encoder, so a word is stored one ``clk_sys`` cycle
after it is presented. It was added because the rank write-back's data comes straight from the
slot-information EBR, and the scheduler closed at 91.4 MHz out of context without the stage and at
143.5 MHz with it (section 10.8). The per-frame margins of section 10.3 were measured before the
stage was added and shrink by one ``clk_sys`` cycle (11.1 ns). The read port is on ``clk_bus``. It
registers the stored word at the EBR output and the decoded word after the ECC decoder, so the
data and the error flags of a read come exactly 2 ``clk_bus`` cycles after it.

6.3 ECC
-------

Each 64-bit word is stored with 8 check bits of a Hsiao (72,64) SECDED code (``secded``). Data
bits 0 to 55 take the 56 check-matrix columns of weight 3 in ascending order of their value. Data
bits 56 to 59 take 0xF0 with bit k added (0xF1, 0xF2, 0xF4, 0xF8), and bits 60 to 63 take 0x0F
with bit k + 4 added (0x1F, 0x2F, 0x4F, 0x8F), for k = 0 to 3. Check bit j is column 1 << j. Every
row of the matrix covers 26 data bits, so the eight parity trees are equally deep. The stored word
is {check[7:0], data[63:0]}, so stored bits 64 to 71 are check bits 0 to 7, which is the numbering
of ECC_INJECT.

The decoder takes the syndrome of the stored word. An odd syndrome that equals a column or a check
bit is a single error, and the data bit it names is corrected. Every other non-zero syndrome is
reported as a double error, and the data are returned as stored. With the weight-5 columns chosen
as above, an odd syndrome is a column or a check bit unless both of its nibbles have two or more
bits set, which only three or more flipped bits give. Three or more flipped bits may also be taken
for a single error. Every write is a whole word, so no read-modify-write is needed, and a read
never rewrites the stored word, because the host's buffer has no writer until it is handed back.

The host read path in ``clk_bus`` returns the corrected data. Every table word fetched on the RAM
port for a host read is counted, in ECC_CORRECTED for a single error and in ECC_UNCORRECTABLE for
a double error, and a double error also sets IRQ_STATUS bit 3. A word prefetched and then dropped
at the end of the read is counted too. The two 32-bit halves of a word are fetched once per read.

The ECC_INJECT register plants errors for test. A write with bit 7 or bit 15 set arms it with the
one or two bit numbers of its fields (0 to 71, a number above 71 flips nothing) and a word index
(0 to 3). The next word written in ``clk_sys`` whose word index (address bits 1 to 0) matches is
stored with those bits flipped, and the injection then disarms. The register lives in ``clk_sys``
and is cleared by its reset. A write with neither enable set disarms a pending injection.
Since the rank write-back rewrites word 0 of every slot, an error planted in word 0 by a slot write
is overwritten when the slot is ranked.

6.4 Buffer ownership
--------------------

One ownership state covers the metric table and both snippet stores together. It is kept in
``clk_sys``, next to the table (``metric_table``), and no stream reset or clock loss changes it. It
holds the write buffer, the host buffer, whether the host has released its buffer, a hand-over in
progress with its buffer, tag and ranked flag, and a completed sweep waiting for the release with
its tag and ranked flag. The buffer of a sweep is fixed at its sweep start, and the buffer number
goes to ``clk_a`` in every window message, so the snippet writers never keep ownership of their
own. The RTL follows these rules:

- The state is cleared at power-on only (host buffer 1, write buffer 0, host released, no
  hand-over and no waiting sweep).
- When a sweep completes (at its last frame start) while the host has released its buffer and no
  hand-over runs, the hand-over starts. The write buffer flips at once, so the next sweep writes
  into the buffer the host released.
- When a sweep completes while the host holds its buffer, it waits in the write buffer. The
  hand-over starts when the host releases its buffer, unless a newer sweep starts first, which
  overwrites it.
- The hand-over is published, and the completed sweep's buffer becomes the host buffer, once the
  sweep's rank write-back has finished and ``snippets_done`` is high. The ranked flag is latched
  per sweep, because a waiting sweep is often ranked before its hand-over starts.
  ``snippets_done`` is the snippet writers' idle level seen in ``clk_sys``, or the ``clk_a`` domain
  being down. Seen after the rank write-back, it stands for a report of every window of the sweep
  (section 7.3).
- A ``clk_sys`` reset cancels a hand-over that is not yet published. The write buffer has already
  moved to the released buffer, so the host simply stays released. The reset also ends the wait of
  a completed sweep, because that sweep's rank write-back is lost with the ranker.
- The release is a level from the host port, high while the host holds no buffer, synchronized by
  two flops. It is taken only while the host holds a buffer and no hand-over runs, and it is
  ignored for 32 ``clk_sys`` cycles (``RELEASE_GUARD``) after a publish, so that the level still
  high from the previous release is not taken for the release of the buffer just published. The
  host port must lower it within 32 cycles (356 ns) of ``table_published``.

The level is a ``clk_bus`` flop of the register bus. A write of CONTROL bit 0 raises it, and the
next publish lowers it. The publish reaches ``clk_bus`` as a toggle through two flops
(``u_sync_publish``), and the level falls 4 to 5 ``clk_bus`` cycles after ``table_published``. The
metric table's synchronizer sees it low at most about 10 ``clk_sys`` cycles after the publish
(counted), well inside the guard. A sweep that completes while the host holds its buffer, or while
the hand-over of the sweep before it runs, is counted as overwritten at its completion, also when it
is later handed over at the release.

The host sees the state in STATUS (bit 11 host buffer, bit 12 host holds, bit 13 hand-over
running) and in HOST_SWEEP (tag and slot count of the sweep in the host buffer, and the hand-over
count). A publish sets IRQ_STATUS bit 0, which a release also clears. A ``clk_bus`` reset clears
IRQ_STATUS and lowers the release level, a publish during it sets no bit, and a release written
before it but not yet taken in ``clk_sys`` is lost. After a ``clk_bus`` reset the host must
therefore read HOST_SWEEP and STATUS bit 12 before it releases. A hand-over count that differs from
the last one it read means that a new sweep is in the host buffer, and bit 12 high means that the
host still holds that buffer and must release it once it has read it.

The host reads only the host buffer, through a fixed address range, so a host read never reaches
the buffer being written. Between a release and the next hand-over the host buffer is the
released one, and a read returns whatever it holds at that moment. The rules were checked with the
protocol models of section 12, and each rule that replaced an earlier one is listed there with the
counterexample that the earlier one gave.

7 Snippet Store
===============

Each stream has a snippet store (``snippet_store``, ``u_snip_a`` and ``u_snip_b``) with its write
side on ``clk_a`` and its read port on ``clk_bus``. It holds a sample history, the snippet writer
with its copy queue, and two buffers of ``SLOTS_MAX`` slots of 192 samples. For a detection with
peak p the slot holds the 48 four-sample blocks (192 samples) from index 4q, with
q = (p - 156) >> 2 taken modulo 2^30 blocks, which always include samples p - 156 to p + 32, across
the index wrap too. A slot whose record is a miss or lost is not written, and its contents are not
defined.

The record is not held back for its snippet, because a delay line long enough to write the slot
before the record leaves would add about 400 ns to the sweep-end budget of section 10.1. The
samples are kept in a history instead, and each detection's snippet is copied out of it once the
record has left.

7.1 Sample history
------------------

The history is a ring of 512 blocks of four samples (64 bits), 2,048 samples or 4.27 us of each
stream as the receive path sees it (``words_a``, ``words_b``). It is written every ``clk_a`` cycle
at block address index[10:2], one register after the inputs, and takes 2 DP16KD (512 x 36) per
stream. After a ``clk_a`` reset the ring still holds blocks from before the reset until it has been
filled once, and a copy that would read such a block is cut.

A detection record leaves the window unit 53 to 57 ``clk_a`` cycles after its peak sample (section
4), and its snippet starts 39 blocks before the peak, so the first block of a copy is about 100
blocks old when the copy starts (counted). A copy may start with a first block up to 510 blocks
old. In legal operation a stream gives one record per frame, and two records of one stream come
about 90 ``clk_a`` cycles apart at least (1 us less the 104-sample window, less the spread of the
record latency), so a copy never waits for another and the ring has about 410 blocks of margin.

7.2 Copies
----------

A detection record of the store's stream that the record FIFO accepts (``record_valid`` and not
``record_full`` at the window unit's output) starts a copy of 48 blocks from block q into
{buffer, slot, block}. The buffer is that of the record's sweep tag, from a four-entry map from tag
to buffer that every window message arriving in ``clk_a`` writes. Miss and lost records need no
copy. The record passes three register stages (take, age, ring test) into a queue of four copies.
The copy engine then reads one block per cycle from the ring and writes it into the store two
registers later, the second being each lane's own write stage (section 7.5), with one gap cycle
between copies.

A copy is cut at the ring test when its first block has not been written since the reset, is more
than 511 blocks old or finds the queue full, and at the load when its first block is more than 510
blocks old, which a copy that waited too long in the queue reaches. A cut copy writes nothing and is
counted in ``cut_count`` (16 bits, saturating, cleared by the ``clk_a`` reset). Both stores' counts
travel in the ``clk_a`` snapshot (row C13) and read as SNIPPETS_CUT (*Sweep Detector Interface*,
section 4.6). None of these happens in legal operation. The latencies are given in the following
table (counted from the RTL).

=================================================== ================== ==========
From a detection record accepted to idle high       clk_a cycles       Time
=================================================== ================== ==========
copy with an empty queue                            57                 475.0 ns
each further copy already queued                    49 more            408.3 ns
copy cut at the ring test or at a full queue        5                  41.7 ns
copy cut at the load                                7                  58.3 ns
=================================================== ================== ==========

7.3 Report to the ownership state
---------------------------------

A hand-over is published only after every window of its sweep has been reported and the rank
write-back has finished, so the host never sees a slot without its snippet. A window is reported
when its snippet is written or the window has ended without one, and a ``clk_a`` reset reports every
window it clears. A single report at the sweep's last slot is not enough (section 12.3).

The writers give this report as one level. Each store's ``idle`` is a register that falls at the
edge at which a detection record is accepted, which is the edge at which the record enters the
record FIFO, and rises when no copy is queued or running. Both stores' ``idle``, ANDed and
registered in ``clk_a``, reach ``clk_sys`` through two flops (``u_sync_snip_idle``, row C17), and
``snippets_done`` is that level or the ``clk_a`` domain being down (``down_a``). The level stands
for the per-window report for the following reasons:

- Copies run in record order, and a miss or lost record needs none, so a window whose record has
  passed the writers is reported as soon as ``idle`` is high.
- The fall of ``idle`` reaches ``clk_sys`` (one ``clk_a`` flop and two ``clk_sys`` flops) no later
  than the record itself can be popped (two synchronizer flops and the conversion register of the
  record FIFO), and the hand-over waits for the sweep's last record to be popped and ranked. A high
  ``snippets_done`` seen then means that every copy taken up to that record has ended, which is
  every window of the sweep reported.
- A ``clk_a`` reset, and the record FIFO's peer reset at a ``clk_sys`` reset, clear every pending
  copy and set ``idle``, which reports the windows they clear. A slot whose copy is cleared is left
  partly written, and its contents are not defined, as for a miss slot.
- A ``clk_a`` domain that is down writes nothing, so ``down_a`` counts as done.

The level also rises between frames. The first record of a frame comes at least about 78 ``clk_a``
cycles after the last record of the frame before (the late edge of stream B's window, s + 378,
against the early edge of stream A's next one, s + 480 + 229, less the spread of the record
latency), and each store finishes a copy 57 cycles after its record. A hand-over therefore waits for
the writers at most 57 ``clk_a`` cycles (475.0 ns) after the sweep's last detection record in legal
operation. That wait comes after the ranking and does not delay the beam-select push.

7.4 Store and read port
-----------------------

Each store is four lanes of 16 bits, lane i holding the samples whose index is i modulo 4, so a
slot takes 48 words per lane. A lane holds 2 x ``SLOTS_MAX`` x 48 words, addressed as
buffer x ``SLOTS_MAX`` x 48 + slot x 48 + block, with the products made by shifts and adds. At
140 slots a lane holds 13,440 words, and Yosys maps each lane to 14 DP16KD in 2K x 9 mode, seven
deep and two wide, so a store takes 56 (release 1.0 at 128 slots took 48 in 4K x 4 mode).

The read port on ``clk_bus`` takes a buffer, a slot and a host word m (0 to 95). It reads block
m >> 1 and returns samples 2m and 2m + 1 of the slot in bits 15 to 0 and 31 to 16, exactly 2
``clk_bus`` cycles after the read. The host reads only the host buffer, which no copy writes, so
the two clocks never meet on one address (row C11).

7.5 Placement
-------------

Each store is placed on the side of the die of its stream's LVDS bank. The flow script
``scripts/floorplan.py``, run by nextpnr before placement, binds every DP16KD of ``u_snip_a``,
history included, to a site in columns 0 to 37 and every one of ``u_snip_b`` to a site in columns 87
to 125, taking the sites column by column from the die's edge. Each side holds 64 EBR sites in the
four EBR rows (y = 22, 46, 70 and 82), for the 58 that a store takes at 140 slots. A region constraint alone let the static placer leave one block outside it on three
of four seeds. After routing ``scripts/placement_dump.py`` lists the site of every DP16KD, and
``scripts/check_floorplan.py`` fails the place-and-route stage unless every store EBR lies on its
side and each store has all 58. On the four seeds of the final set of record
pnr-2026-12-21-whole-image the A store lies in columns 4 to 31 and the B store in columns 93 to
120. Each store keeps its own host read address register, because one register shared by both
stores would drive EBRs on both edges of the die. The receive chains' multipliers are bound in the
same way (section 10.10).

The sites are taken in the order of the EBR names, so each lane's 14 EBRs fill four adjacent EBR
columns. Each lane writes through its own register stage (``lane_valid``, ``lane_address`` and the
lane's 16 data bits), which the placer puts beside those EBRs. One ``copy_address`` register had
driven the address pins of all 56 store EBRs, and it was the worst ``clk_a`` path of seed 1 of the
release 1.1 run (7.36 ns of route, no logic). The stage adds a cycle to every write (section 7.2),
and ``idle`` stays low until the last write has been made.

8 Host Port and Register Bus
============================

8.1 Transfers
-------------

The quad-SPI target (``qspi_target``, ``u_qspi``) decodes a read and a write command with a 24-bit
byte address, given in *Sweep Detector Interface*. CS_n high is the asynchronous reset of its
sequence state (phase, nibble count, output release and output nibble), which also starts at the
same values at power-up because CS_n may be high from configuration on without a rising edge. Every
transfer therefore starts from idle, and IO[3:0] is released at once when CS_n rises. The output
nibble and one release flop per line are placed in the output and tristate registers of the I/O
cells (section 10.9). The back end on ``clk_bus`` (``host_bus``, ``u_host``) performs the writes,
prefetches the reads and holds the registers of *Sweep Detector Interface*, section 4.6.

Command, address and write data cross into ``clk_bus`` by one toggle with held payload (C14). A
read flips the toggle at the SCK edge that takes its last address nibble, and a write at the edge
that takes its eighth data nibble. ``clk_bus`` sees the toggle through two flops. At the next edge
it copies the held payload into its command registers and raises ``cmd_valid`` for one cycle, at
most 3 ``clk_bus`` cycles (50 ns) after the SCK edge (counted). Read data cross to SCK through the
readout FIFO (C15).

8.2 Writes
----------

At the SCK edge that completes the write data, the target loads the address and data into holding
registers and flips the toggle. The holding registers and the toggle are not cleared by CS_n,
because CS_n usually rises before ``clk_bus`` has sampled the toggle, and a cleared toggle would
either lose the write or replay an earlier one. ``clk_bus`` copies the payload within 50 ns of the
toggle, while the next command needs at least 8 + 6 SCK periods (280 ns) after CS_n falls before its
toggle flips, so the holding registers are never overwritten while still needed. A write to the
register range is performed in the cycle after ``cmd_valid``. Writes outside the register range
are ignored.

A write to a register of another domain is passed on through that domain's toggle crossing (C12):
SLOT_COUNT, ECC_INJECT and the loss flag clear share ``u_command_sys`` into ``clk_sys``, and the
calibration requests take ``u_calibrate_a`` and ``u_calibrate_b``. It is refused and counted when
its crossing is not ready (section 3.3). The buffer release (CONTROL bit 0), IRQ_STATUS, IRQ_MASK
and SOFT_RESET are ``clk_bus`` registers. The soft-reset holds leave the register bus straight from
flops cleared only by ``por_bus``, and SOFT_RESET bit 3 raises ``hold_bus`` for 4 ``clk_bus`` cycles,
long enough for the two ``clk_sys`` flops of ``u_sync_hold`` to see it.

8.3 Reads and not-ready
-----------------------

The back end decodes the start address of a read once, into a region, a slot and a word, and then
steps counters. The slot and word of a snippet address come from a restoring division of the block
number by three, two steps per LUT, so no multiplier or long divider path is needed. It issues one
word per ``clk_bus`` cycle into a two-cycle read pipeline that matches the RAM ports, and from there
into a four-word output queue and the 16-word readout FIFO. A table word's two halves are fetched
once per read. The first word is pushed into the FIFO 3 ``clk_bus`` cycles after ``cmd_valid``, and
the back end then keeps the FIFO full, one word per cycle, far ahead of the host's one word per
8 SCK periods. A burst that passes 0xFFFFFC continues at 0x000000. The calibration result block
(region CALIBRATION, 0x01B680 to 0x01B6FF) is read from the two LUT RAM copies of section 8.4
through the same two-cycle pipeline. The word index is registered in the first cycle and the word,
masked and selected by stream, in the second, so the block reads at the latency of the registers
and adds one input to the pipeline's source select.

The SCK side takes no read data before the last dummy cycle. At the SCK edge that ends it, the
target looks at the FIFO's write pointer, which it sees through two SCK flops. If a word is there
it sends the ready byte 0xA5 and then the data, and otherwise 0x00 and zeros to the end of the
transfer, and the host repeats the read. A word missing later at a word boundary also makes the
rest of the transfer read zero. That happens only after a ``clk_bus`` reset in mid-burst, which
BUS_RESETS shows. During a ``clk_bus`` reset the command is dropped and the FIFO's write side is held
full, so the read answers 0x00. The first-word budget is derived in section 10.4.

A read ends in ``clk_bus`` at the rise of CS_n, seen through two flops (C16), or at a new command
toggle while the FIFO may still hold words of the last read, in case a very short CS_n high time
was not seen. Either gives ``cmd_end``, which stops the back end and drops its queue, and flushes
the FIFO's write side. The flush sets the write pointer to zero and holds the write side full for
3 cycles and then until the read pointer, cleared by CS_n, is seen at zero in ``clk_bus``. For a
CS_n rise the pointer is zero at most 3 ``clk_bus`` cycles (50 ns) and the write side open at most
6 cycles (100 ns) after the rise (counted). The next read's address takes at least 20 + 10 + 13 x 20
= 290 ns after that rise, and the SCK side first looks at the pointer at the end of its dummy
cycles, so a read never returns words prefetched for an earlier one. When a new command does the
flush, the flush takes the cycle before the command is accepted.

8.4 Registers and host crossings
--------------------------------

The registers are kept in ``host_registers`` on ``clk_bus``. Values owned by ``clk_sys`` and
``clk_a`` reach ``clk_bus`` by free-running snapshots (C13), each a toggle handshake that carries
every counter and status bit of its domain and is offered again as soon as the last one is taken.
The ``clk_a`` snapshot carries 240 bits: the eleven receive-path counters, SLIPS_B, the two snippet
cut counts and the ``clk_a`` status bits.
The status bits of ``clk_b`` and its reset cross through two flops. A register of a domain that is
not ready reads zero (section 3.3). The publish reaches ``clk_bus`` as a toggle through two flops
with the host buffer number (``u_sync_publish``). A publish seen during a ``clk_bus`` reset is
dropped, because the last value follows the toggle while the reset lasts. The restart counts of
both streams are carried from ``clk_a`` into ``clk_sys`` by their own toggle (``u_restarts``), so
RESTARTS still reads while clock A is stopped. BUS_RESETS counts the rises of ``rst_bus`` seen in
``clk_sys`` and is cleared at power-on only.

The calibration results of each stream reach ``clk_bus`` through a free-running toggle handshake
of their own (``host_calibration``, ``u_cal_a`` and ``u_cal_b``, row C18). Its source side steps a
lane counter through the 16 lanes, one lane per accepted transfer, and sends the word with the
lane number that came back with it from the capture, 35 bits in all. The destination writes the word into a 16 x 31-bit
LUT RAM, which has no reset. A 16-bit fresh mask therefore gates each word, and is cleared by
``rst_bus`` and by the stream's reset as ``clk_bus`` already sees it (``u_snapshot_a`` for stream A,
``u_sync_b`` for stream B), so no new synchronizer is added for it. Each transfer writes one whole
word in one ``clk_bus`` cycle, so a host read returns a word from a single instant of its lane.

The times of the copy are given in the following table, counted from the RTL at the nominal
clocks. A toggle flips at most 3 ``clk_bus`` and 3 stream clock cycles after the last one, because
it waits for an edge and two synchronizer flops on each side, and the word is written into the
copy one ``clk_bus`` cycle after the receiver takes it. A change in the capture reaches its lane's
word at the port within 2 stream clock cycles, so the change that just misses a transfer of its
lane waits 16 transfers. In the device a synchronizer that resolves late adds one cycle of its own
clock, which the last column includes.

=============================================== ============================= ========= =========
Step                                            Count                         Nominal   Late
=============================================== ============================= ========= =========
transfer, toggle to next toggle                 3 ``clk_bus`` + 3 stream      75 ns     100 ns
change in the capture to the word in the copy   2 stream + 16 transfers + 4   1.28 us   1.70 us
                                                ``clk_bus``
lane's last dwell to its word in the capture    up to 385 stream cycles, the  3.21 us   3.21 us
                                                DELAYF stepping back to the
                                                tap at 3 cycles per tap
rise of CS_n of a request to calibrated and     6 ``clk_bus`` + 4 stream      0.13 us   0.14 us
cal_error cleared in the stream's domain
same, to STATUS in ``clk_bus``                  then one C13 transfer and 3   0.26 us   0.31 us
                                                ``clk_bus``
=============================================== ============================= ========= =========

The request path starts at the SCK edge of the write's eighth data nibble, which comes before the
rise of CS_n, and the write reaches its toggle at most 6 ``clk_bus`` cycles after it, as a write of
SOFT_RESET does (*Sweep Detector Interface*, section 4.7). Stream B's STATUS bits cross through
two flops, which is faster than the snapshot of stream A. A request therefore shows in STATUS and
has every word of the previous calibration rewritten within 0.14 + 1.70 = 1.84 us of the rise of
CS_n, inside the host's 2 us wait (*Sweep Detector Interface*, section 4.9). In simulation the copy
is refreshed every 1.07 us at the nominal clocks.

IRQ_STATUS bit 0 is set by a publish, bits 1 and 2 when a new snapshot shows the loss count of
clock A or B changed, and bit 3 by a double error on a host table read. The first snapshot after a
``clk_sys`` or ``clk_bus`` reset only takes the reference, so a loss during either reset sets no bit.
``host_irq`` is driven from a ``clk_bus`` register, cleared asynchronously by ``rst_bus``.

9 Clock Loss and Restart
========================

Each forwarded clock has a monitor (``clock_activity``, ``u_mon_a`` and ``u_mon_b``) in
``clk_sys``, with a stop detector, a frequency check and a check of the fabric clock. Its output
``lost`` is high while the clock is stopped or off its frequency, or while the fabric clock stands
still in a running domain, and it holds the stream's domain in reset through the capture
sequencer, while the tables, the ranker and the calibration are kept. The monitors are cleared by
the power-on reset of ``clk_sys`` only, so a ``clk_sys`` reset alone reports no loss.

9.1 Stop detector
-----------------

The monitor counts the forwarded clock itself, taken from its LVDS input buffer ahead of
ECLKSYNCB (``lvds_a_clk``, ``lvds_b_clk``), so it sees the radio's clock also while the capture
start-up holds the edge clock stopped. A 4-bit counter on that clock divides it by 16, and its most
significant bit crosses into ``clk_sys`` through two flops. The counter is cleared at power-on
only, through a reset synchronizer of its own on the forwarded clock, so it runs again as soon as
its clock returns. The divided clock's half period (33.3 ns) is three ``clk_sys`` cycles, the same
as that of ``clk_a`` divided by eight, so two flops sample every level and only forwarded clocks
above 720 MHz could alias. The detector flags a stop when the synchronized bit has not changed for
5 ``clk_sys`` cycles (55.6 ns). A running clock changes the bit every 3 cycles, or every 2 to 4
when a synchronizer resolves late, and is never flagged. The stop ends at a change that follows the
change before it within 4 cycles, which is the second change of a returned clock. A clock too slow
for that therefore reads as one long stop, and not as a stop at every half period of the bit.

A stop is flagged 49 to 89 ns after the clock's last edge, because the bit's last change comes up to
7 forwarded clock periods (29.2 ns) before that edge, and one ``clk_sys`` cycle later if the
synchronizer resolves late (counted). After a return the flag falls 55.6 to 100 ns after the first
edge, at the bit's second change, which comes 33.3 ns after the first and is then taken through the
two synchronizer flops and the flag register. The stop flag is high from the power-on reset of ``clk_sys``
until the clock is first seen, so a stream whose clock never starts stays in reset (section 3.1).
The same detector serves the stop rule of a running domain and the pause rule of the start-up
(section 9.4), so the lengths of the table in that section hold for every stop.

The fabric clock is checked as well, because an edge clock or CLKDIVF that fails to start again
leaves the forwarded clock running. A 3-bit counter on ``clk_a`` (or ``clk_b``), cleared by its own
power-on synchronizer, divides it by eight, and its most significant bit crosses into ``clk_sys``
through two flops. Once the sequencer has released the domain and its probation has passed
(``settled``, section 9.4), a bit that has not changed for 6 ``clk_sys`` cycles raises the fabric
flag, which is part of ``lost``. The flag holds until the forwarded clock's bit has changed twice
after the sequencer has left its running phase, so a stop of the forwarded clock that the fabric
check sees a cycle or two before the stop detector gives one loss, not two. The capture start-up
then runs again, as after any loss.

9.2 Frequency check
-------------------

The changes of the synchronized bit are counted over windows of 90 ``clk_sys`` cycles (1 us). A
window with 29 to 31 changes is good. ``edges`` holds the count of the last window, which CLOCK_EDGES
shows. The frequencies of this section are those of the fabric clock (``clk_a`` or ``clk_b``),
half the forwarded clock at the pins. A clock of frequency f changes the bit every 4 / f, and at
90 MHz every change is seen while f is below 360 MHz, so a window counts f / 4 per microsecond
rounded down or up, depending on its phase. The resulting ranges are given in the following table.

=============================================== ================================================
Clock frequency                                 Verdict of a whole window
=============================================== ================================================
116 to 124 MHz                                  always good (120 MHz +-200 ppm counts 29 to 31
                                                with about 3.3% of margin)
112 to 116 MHz and 124 to 128 MHz               good or bad, depending on the window's phase
112 MHz or less, 128 to 360 MHz                 always bad
592 to 608 MHz and 832 to 848 MHz               may alias to a good count (beyond what the
                                                ECP5 edge clock carries)
=============================================== ================================================

The plan asked for every clock below 108 MHz or above 132 MHz to be rejected, which the ranges above
meet. A window decides only when it is whole, so a window in which the stop detector fired changes
nothing. The stop detector fires on every pause that the start-up's pause rule sees, so such a pause
also cancels the window in progress and cannot add a frequency loss after the start-up. A whole
window outside 29 to 31 sets the monitor's bad flag, and a whole good window clears it. A clock
below 72 MHz may read as stopped rather than off its frequency, one below 90 MHz only when a
synchronizer resolves late, and one below 51 MHz always does. A clock that reads as stopped now and
then is taken back after each such stop and held again by its next whole window, as a clock that
returns from a stop at a wrong frequency (section 9.4).

9.3 Loss flags and counts
-------------------------

``lost`` is the stop flag, the bad flag or the fabric flag, and it starts high after the power-on
reset, so power-on raises no loss. Every stop that the detector flags is a loss, also one inside a
capture start-up. ``loss_event`` is a one-cycle pulse at each rise of ``lost``. The top level
keeps in ``clk_sys``, per stream, a sticky loss flag set by ``loss_event`` (STATUS bits 9 and 10) and
an 8-bit loss count that wraps (CLOCK_LOSSES). A write of CONTROL bit 3 clears both flags, and a
``clk_sys`` reset clears flags and counts. A loss also sets IRQ_STATUS bit 1 or 2 through the
register bus (section 8.4). STATUS bits 3 and 4 show the clocks good (``lost`` low), bit 4 only
while stream B is also live in ``clk_a``.

9.4 Resume
----------

A stop clears the bad flag, so a clock that returns after a stop is taken back at once. ``lost``
falls at the second change of its divided bit, the capture start-up sequence of section 3.1 runs and
releases the domain reset, and the clock is judged again by its first whole window. A clock that ran
off its frequency without stopping is taken back after one whole good window, and the start-up
sequence then runs in the same way. A clock that returns from a stop at a wrong frequency is
therefore released, and held again by its first whole window, which is a second loss.

The start-up sequence itself stops the edge clock for 24 ``clk_sys`` cycles. The monitor counts
the forwarded clock ahead of ECLKSYNCB (section 9.1), so the sequence's own stop is not seen as a
loss, and the monitor keeps watching the radio's clock for the whole sequence.

A stop can also begin or end inside a start-up. The sequencer therefore also takes the monitor's
``gap`` output, which is the pause rule of the start-up. ``gap`` is the stop flag of section 9.1
once the clock has been seen after power-on, so it rises after 5 quiet ``clk_sys`` cycles and falls
at the second change after the return. A gap in any phase from ``CLOCK_STOPPED`` on, or ``lost``
during settling and the first 12 ``clk_sys`` cycles after the release (``PROBATION``, longer than
the 100 ns in which a stop is flagged), sends the sequencer back to ``HELD`` with the start-up due.
``HELD`` starts it again only once ``gap`` and ``lost`` are low, so the whole start-up, with its
divider reset and its edge clock restart, runs after the last return. The release is withdrawn in
the same cycle, so a pause that begins in the last settling cycles ends the release before the
domain's synchronizer has seen two edges of the returned clock. A SOFT_RESET hold that is set when
the sequencer goes back to ``HELD`` keeps it there, and the start-up then runs at the lift.

A pause seen while the edge clock is stopped sends the sequencer to ``HELD``, which lowers
``eclk_stop`` and ``div_rst``, so ECLKSYNCB may open and CLKDIVF leave reset while the clock is
still stopped. This does no harm, because the whole start-up runs again after the return. A stop
raises ``gap`` 49 to 100 ns after the clock's last edge, counted from that edge and not from the
edge clock's restart, so a stop that is still in progress at the restart is seen however little of
it lies after the restart.

A stop of L ns lengthens one half period of the divided bit from 33.3 ns to 33.3 + L ns, and the
rule fires when two synchronized changes lie at least 6 ``clk_sys`` edges apart. The stops that
the rule sees are given in the following table, for any position of the stop within the start-up
and its probation.

================================= ===========================================================
Stop length                       Seen by the pause rule
================================= ===========================================================
44.4 ns (4 ``clk_sys`` cycles)    always
or more
33.4 to 44.4 ns                   always, unless one synchronizer resolves a cycle late
11.2 to 33.3 ns                   depending on the stop's phase against ``clk_sys``
11.1 ns or less                   never
================================= ===========================================================

The same lengths hold for a stop after the probation, which the stop detector of section 9.1
flags by the same rule, and a stop that lies wholly in ``HELD`` before the start-up begins is
waited for there.

One bound remains. A stop shorter than 44.4 ns is not a stop under these rules and may pass
unseen, and the radio is assumed to stop its clock for longer (*Sweep Detector Interface*, section
2.3). The bound is set by the half period of the divided bit and the sampling in ``clk_sys``, and a
longer watch cannot lower it. Dividing the forwarded clock by 8 instead of 16 would halve it, but
the bit's half period would then be 1.5 ``clk_sys`` cycles, which two flops cannot sample at every
level. What such a short stop does to ECLKSYNCB and CLKDIVF in the device is not known, because
their stop synchronization is not described in the documents read.

Before this rule, the monitor counted ``clk_a`` behind ECLKSYNCB, and the sequencer's
``eclk_stop`` held the stop detector off while the edge clock was stopped. The gap rule started
only at the first change after the restart, and the first change may take up to about 5
``clk_sys`` cycles after a healthy restart. A stop still in progress at the restart that returned
within about 90 ns of it was then seen by neither the stop detector, which needs 8 quiet cycles,
nor the gap rule, and the domain was released with no start-up after the return. In
startup_stops_a_full and startup_stops_b_full a 250 ns stop begins 100 ns after a first stop
returns, in the first step of the start-up, and returns 22 ns after the sequencer enters settling.
Timing the first change against the restart cannot tell that stop from a healthy restart, because
a healthy first change comes 1 to 4 ``clk_a`` cycles after the restart, depending on the counter's
state, so the monitor was moved ahead of ECLKSYNCB instead.

A stop of clock A also makes the scheduler close every open window at once (section 5.2). A stop of
clock B needs no action in ``clk_sys``, because stream B then presents zero samples and its windows
close with miss records. The B crossing recentres on its own after the release and marks stream B
live.

9.5 Requested calibration cut short
-----------------------------------

Each capture keeps a copy of its last passing calibration beside the lane settings in use. When a
reset of the stream's domain cuts short a calibration and the copy holds a result, the lanes return
to the copy at the release, and the stream carries samples again without training
(*Sweep Detector Interface*, section 2.4). The power-on calibration runs before any pass, so it
never finds a copy and keeps the restart of section 4. The copy and the registers of the return
are given in the following table.

===================== =============== ======================================== ===========================
Register              Size            Written                                  Content
===================== =============== ======================================== ===========================
fallback_valid        1               set when a calibration passes, cleared   the copy holds a result
                                      at power-on only
saved_sel             16 x 4          from lane_sel when a calibration passes  whole-bit delays of the
                                                                               copy
lane_run              2 x 16 x 22,    a lane's run and tap at NEXT_LANE, into  eye fields and tap of each
                      LUT RAM         the bank that does not hold the copy     lane, one bank per result
saved_bank            1               the bank just written, when a            bank that holds the copy
                                      calibration passes
shown_bank            1               the written bank at each calibration     bank that the result port
                                      start, saved_bank at the end of a return reads
return_pending        1               set at the cut, cleared at the end of    a return is due
                                      the return, by a request and at power-on
cal_fallback          1               set at the cut, cleared by a request and STATUS bit 16 or 17
                                      at power-on
return_tap            16 x 7          shifted in from the copy's bank during   tap to step each lane to
                                      RETURN_LOAD
step                  7               counts the slots of RETURN_STEP          slot number, 0 for the
                                                                               lead slot, then 1 to 127
step_due              16 x 1          every cycle, return_tap[k] > step        lane k steps in the next
                                                                               slot
===================== =============== ======================================== ===========================

The cut is taken in any cycle in which the capture's reset copy is high, a calibration is pending
and fallback_valid is set. The pending request is then cleared and return_pending and cal_fallback
are set. The cut is not taken in the engine's FINISH state, because the calibration ends in that
cycle and keeps its result (*Sweep Detector Interface*, section 5). Without fallback_valid the
request is kept and the calibration starts again from lane 0, as in section 4.

The return runs from the idle state, in the first cycle after the capture's reset copy falls. Its
states are given in the following table.

============== ========== ========================================================================
State          clk_a      Action
               cycles
============== ========== ========================================================================
IDLE           1          lane flags and done cleared, LOADN low with DIRECTION low
RETURN_LOAD    16         LOADN held low, lane delays from saved_sel, the saved taps of the copy's
                          bank shifted into return_tap, lane k's in cycle k
RETURN_STEP    384        a lead slot and 127 step slots of 3 cycles each. LOADN is high from the
                          lead slot on, which moves no line. In step slot s (1 to 127) MOVE of
                          every lane with return_tap[k] >= s rises in the first cycle and falls in
                          the second.
RETURN_SETTLE  16         the lines settle after the last step, as in SETTLING
RETURN_END     1          calibrated set, every lane flag and done set, shown_bank from saved_bank,
                          return_pending cleared
total          418
============== ========== ========================================================================

Each lane gets exactly return_tap[k] MOVE pulses from setting 0, in slots 1 to return_tap[k], so
it ends at its saved tap. Every lane has its own MOVE line, so all 16 lanes step together. In
series they would take up to 16 x 127 x 3 = 6,096 cycles (50.8 us), far beyond the resume limit.
The slot count is fixed at 127, so the return takes the same time whatever the taps, and the
testbench can time it exactly. step_due is registered from return_tap and step in every cycle,
and the last cycle of each slot loads it into the MOVE flops, so each MOVE flop takes a registered
bit through one LUT and the compare stays off the ``clk_a`` paths that are already short of margin
(section 10.10). return_tap is complete at the end of RETURN_LOAD, so the compare for step slot 1
is made in the lead slot from the whole copy.

LOADN rises at the start of the lead slot, and the first MOVE pulse of the return rises 3 cycles
(25 ns at 120 MHz) later and falls, taking its step, 4 cycles (33.3 ns) after the rise of LOADN.
A calibration leaves at least 16 cycles there. The project's simulation model of the DELAYF takes
a step on any fall of MOVE with LOADN high. Whether the device needs longer between LOADN and MOVE
has not been checked against the technical note, and the lead slot can be lengthened without a
change to the rest of the return if it does.

During the return the lane flags are clear, so the result port reads zero, as at the start of a
calibration. The engine therefore takes the read address of lane_run for the 16 load cycles.
The copy is a passing result, so at RETURN_END every flag is set, and each word equals the word
read after that calibration passed.

A reset during the return sends the engine to IDLE and lowers MOVE, as it does during a
calibration, and return_pending stays set. The return starts again from the load at the release,
so a MOVE pulse cut by the stop, whose fall may still step a line, is undone. A request during the
return clears return_pending and cal_fallback with calibrated and cal_error, and the calibration
starts from LOAD as after any request. A calibration that fails leaves the copy as it was, so a
later return goes back to the last calibration that passed, also when cal_error is set.

At FINISH of a calibration in which every lane passed and aligned, fallback_valid, saved_sel and
saved_bank are written in the same cycle as calibrated, so a reset in that cycle keeps the new copy
whole. cal_fallback crosses into ``clk_bus`` in the ``clk_a`` snapshot for stream A and through two
more flops of ``u_sync_b`` for stream B (row C13), so the return adds no crossing.

Out of context the return takes the capture from 979 to 1,150 LUT4, from 30 to 82 CCU2C (the
compares of step_due), from 6 to 12 DPR16X4 (the second bank of lane_run) and from 793 to 1,001
flip-flops, and the capture still runs at 220.6 MHz against 229.0 MHz before (section 10.8,
record synth-2026-12-23-calibration-fallback). The lane delays are written in a process of their
own, because their enable, with the return's load added to the calibration's terms, took the
first versions of the return down to 173.8 and 176.7 MHz.

10 Budgets
==========

10.1 Sweep end to the eighth beam-select strobe
-----------------------------------------------

The ranked result must reach the radio pins within 1 us of the last chip of a sweep's last frame.
Time is counted from the end of that chip as it arrives on the streams that carry the frame. For a
frame that no stream carries, it is counted from the nominal last chip, 537.5 ns after the
rising edge of frame start at the pins (the first chip of a frame on time is assumed at the pins
with that edge). The testbench measures to the strobe at the port, so the output register to the
pin, 5 ns (estimate), is added to its figures.

The push is made of the per-stream record latency of section 4 (53 to 54 ``clk_a`` cycles from the
peak sample for a detection, 130 to 131 cycles from the stamp for a miss on stream B), the record
FIFO (the write, then two synchronizer flops and the conversion register in ``clk_sys``, 22 to
33 ns), and the 22 ``clk_sys`` cycles (244.4 ns) from the pop of the last record to the eighth
strobe. A miss record is anchored to the stamp rather than to the frame. Counted from the stamp at
its latest (25 ns after the pin edge) with every step at its longest, the eighth strobe for a miss
on stream B is at the pin 25.0 + 1116.7 (134 cycles, search or queue included) + 33.3 + 244.4 + 5.0
= 1424.4 ns after the pin edge, 886.9 ns after the nominal last chip. The cases are given in the
following table.

=============================================== ============== ============== ================ ==============================
Case                                            Last event     Eighth strobe  Margin to 1 us   Source
                                                               after the last
                                                               chip (ns)
=============================================== ============== ============== ================ ==============================
both streams detect, frame on time              B detection    871.5 to 884.2 at least 115.8   basic, dr1_levels, dr5_phase,
                                                                                               dr9_sweep_start, frac_phase,
                                                                                               dr11_two_sweeps, reset_a/b/
                                                                                               sys/bus, plus 5 ns
last frame missed by stream A, or by both       miss at the    850.8 to 884.3 at least 115.7   missing_last, plus 5 ns
                                                window close
last frame missed, worst case                   B miss at the  up to 886.9    at least 113.1   derived above
                                                window close
frame 48 samples early on one stream, missed    miss of the    up to 986.9    at least 13.1    derived, 886.9 + 100.0;
on the other                                    other stream                                   early_missed measured 931.9
                                                                                               to 948.6 at 36 and 44
                                                                                               samples early
clock B stops during the last frame             B miss at the  850.9 to 884.2 at least 115.8   stop_b_last, plus 5 ns
                                                window close
clock A stops just before the last record       stop seen in   up to 984.2    at least 15.8    derived below;
leaves clk_a                                    clk_sys                                        stop_a_latest measured 868.0
                                                                                               to 912.5
frame late by 56 samples, at the window edge    B detection at 850.8 to 902.8 at least 97.2    dr4_late_b, plus 5 ns
                                                the late edge
record lost otherwise, backstop timeout         timeout, 125   1122.5         error case,      scheduler unit testbench,
(error case, section 5.2)                       cycles                        not legal        timeout case, plus 5 ns
=============================================== ============== ============== ================ ==============================

A frame early on one stream and missed on the other waits for the other stream's miss record,
which comes at that stream's fixed window close, while the limit counts from the early frame's own
last chip. The early limit of 48 samples (100 ns) keeps that case within 1 us. A frame more than
48 samples early at the pins (up to 51, *Sweep Detector Interface*, section 3.1) is booked only
when its stamp comes more than 5 samples (10.4 ns) ahead of the latest stamp counted here, so the
case stays inside the figure above. By the same arithmetic a frame up to 54 samples early would
still meet it.

A stopped clock A gives no record at all. The latest stop that still matters comes just before the
frame's last record would leave the window unit. For frames on time that record leaves at most
879.2 - 244.4 - 22.2 = 612.6 ns after the last chip (basic and the other on-time scenarios). The
stop is flagged at most 122.2 ns later, 11.1 ns more if the synchronizer resolves late. The
windows then expire in the next cycle, one cycle before the point where a popped record would
retire them, so the eighth strobe follows 21 cycles (233.3 ns) after the flag (counted). The
strobe reaches the pin at most 612.6 + 133.3 + 233.3 + 5.0 = 984.2 ns after the last chip
(estimate). The scenario stop_a_last stops clock A 100 ns after the last frame start. Its slot
closes lost at once, and the burst leaves 43.2 ns before the frame's last chip reaches the pins of
stream B, whose receive chain the stop of clock A has halted.

A late frame meets the limit on its own, because its last chip moves with it. Its record must
still come before the backstop timeout. The record of a frame 56 samples late on stream B reaches
``clk_sys`` at most 537.5 + 612.6 + 33.3 + 116.7 = 1300.1 ns after the pin edge (estimate), and
the timeout fires no earlier than 1422 ns after the pin edge.

The backstop timeout does not meet the limit. The scheduler's unit testbench measures the eighth
strobe 1655 ns after the last frame start when records never come. This happens only when a
record is lost while the ``clk_a`` domain is up: a message past its send limit or a record
dropped at a full record FIFO. Section 5.2 shows that neither happens in legal operation, so the
row is an error case and not a miss of the limit. A ``clk_a`` soft-reset hold closes the windows
at once like a clock stop.

10.2 Accepted timing offset
---------------------------

A detection is accepted when its offset (peak minus stamp minus T) is in [-``WIN_EARLY``,
+``WIN_LATE``] = [-48, +56] samples, which is [-100.0, +116.7] ns. The early limit comes from the
early-frame row of section 10.1. The late limit sets the latest legal record and with it the
backstop timeout of section 5.2. A larger late limit moves the timeout out by the same time, and
with it the push of a record lost otherwise.

The offset of a frame on time at the pins depends on where the frame-start edge falls against
``clk_a`` and, on stream B, on the phase of clock B at the last centring. Let v be the time from
the frame-start edge at the pin to the ``clk_a`` edge at which the first synchronizer flop takes it,
in ``clk_a`` cycles (0 < v <= 1). The stamp is the index of the cycle that starts on the next
edge. Counted from the RTL with the simulation models of the IDDRX2F and CLKDIVF, the first chip
of stream A then takes an index 20 - 4v samples after the stamp, through the gearbox, the lane
delay of the capture and its output register. The peak lies 259.5 samples after the first chip
(the last chip on samples 256 and 257, and 3 samples of channel filter), at the nearer sample and
at either one when it lies halfway, so stream A reads round(2.5 - 4v). A word of stream B reaches
the receive core one cycle (the FIFO write) and 10 - w cycles of crossing (section 4.5) after a
word of stream A that reaches its pins at the same time, 44 - 4w samples later, while ``T_NOM_B``
exceeds ``T_NOM_A`` by 45. Stream B therefore reads round(1.5 - 4v - 4w) after a centring. A frame
L samples late reads L more. The offsets of frames on time at the pins are given in the following
table.

====== ====================== ========= ==========================================
Stream Offset                 Range     Measured
====== ====================== ========= ==========================================
A      round(2.5 - 4v)        -1 to +2  -1 to +2 in both scenarios below
B      round(1.5 - 4v - 4w)   -6 to +1  -2 to +1 at w = 0.006, -6 to -3 at w = 0.994
====== ====================== ========= ==========================================

Where the peak lies halfway at an end of a range, for a frame-start edge at or next to a
``clk_a`` edge, either sample can be read, which gives -2 or +3 on stream A and -7 or +2 on stream
B. The ranges that each stream books at the pins follow from the table and are given in *Sweep
Detector Interface*, section 3.1. Stream B's offsets also move with the wander of clock B since the
last centring, one sample lower for every 2.083 ns that clock B has moved later and one higher for
every 2.083 ns earlier (section 4.5). Before the crossing slips, that is at most 28 - 4w samples
lower and 12 + 4w higher, so a frame on time reads from -30 to +13 on stream B within one restart
count, inside the window, and offsets of one restart count agree only to within that wander.

The scenarios on_time_b_long_full and on_time_b_short_full each place 32 frames on time at the
pins, with the frame start stepped across one ``clk_a`` cycle in steps of 1/32, clock B's edges
0.05 ns after and 0.05 ns before clock A's (w = 0.006 and 0.994), and pair 0 of each stream 0.2 ns
early or late against its clock. Every one of their 128 offsets equals the formula of the table,
and their check ``offset_range`` fails an on-time frame outside the ranges. In wander_b_full
(section 4.5) stream B read -27 to +11 (top-level testbench on the RTL of commit 6f9d095).

These figures hold for the RTL with the simulation models of the I/O cells. In the device, the
routes of the frame-start pin (section 10.9.6) and of the LVDS lanes, and the eye that the
calibration takes on pair 0, add a constant of a few samples to each range, which no run has
measured.

10.3 Per-frame processing
-------------------------

Every frame's metrics must be in the table before the next frame is detected, with frames 1 us
(480 samples, 120 ``clk_a`` cycles, 90 ``clk_sys`` cycles) apart. The testbench times every table
write against the next frame's detection leaving the receive core. The smallest margin in the CI
scenarios is 647.2 ns (dr4_late_b, with B frames at the late edge), and in the full-length
scenarios 659.0 ns (host_handover_full), both from record release-1.1-2026-12-22. Two records
per frame against 90 ``clk_sys`` cycles keep the 16-deep record FIFO nearly empty.

10.4 Host readout of a sweep
----------------------------

A sweep's readout holds both streams' snippets and the metric table. The byte counts are given
in the following table.

====================== ===================================== ===============
Part                   Size                                  140 slots
====================== ===================================== ===============
snippets               192 samples x 2 bytes x 140 x 2       107,520 bytes
metric table           32 bytes x 140                        4,480 bytes
registers              256 bytes, read in the same burst     256 bytes
total                  sum                                   112,256 bytes
====================== ===================================== ===============

The quad-SPI port moves one nibble per SCK cycle, 25 MB/s at 50 MHz. The burst needs 8 SCK for
the command, 6 for the address, 10 dummy cycles and 2 for the ready byte, 26 SCK (0.52 us) in
all. The 140-slot sweep then reads in 112,256 x 2 = 224,512 SCK periods, 4.490 ms. A status read
before and a release write after add 26 + 8 and 8 + 6 + 8 SCK, about 1.1 us, which leaves 0.51 ms
of the 5 ms limit. A sweep of fewer slots can be read in less time, since its table entries and
snippets are the first of each region (*Sweep Detector Interface*, section 4.3).

The requirement's "about 100 KB" is the 128-slot figure of release 1.0 (102,400 bytes of snippets
and table are exactly 100 KiB, read in 4.106 ms). At 140 slots the sweep grows to about 109 KiB.

The back end has ample rate. The host takes a 32-bit word every 8 SCK (160 ns), while ``clk_bus``
pushes one word per cycle (16.7 ns) into the 16-word readout FIFO. The first word must be in the
FIFO when the SCK side decides on the ready byte, at the SCK edge that ends the last dummy cycle.
It sees the write pointer through two SCK flops, so the pointer must have changed before the
second-last dummy edge, 8 SCK periods (160 ns) after the edge that flips the command toggle. The
steps in ``clk_bus`` are given in the following table (counted from the RTL, each step up to one
``clk_bus`` period).

=================================================== ================== ==========
Step after the SCK edge of the last address nibble  clk_bus cycles     Time
=================================================== ================== ==========
toggle taken by the first synchronizer flop         up to 1            16.7 ns
second synchronizer flop                            1                  16.7 ns
command registers and ``cmd_valid``                 1                  16.7 ns
start address taken by the back end                 1                  16.7 ns
RAM read issued, address registered at the port     1                  16.7 ns
RAM output register                                 1                  16.7 ns
push into the FIFO, write pointer changes           1                  16.7 ns
total                                               7                  116.7 ns
=================================================== ================== ==========

The first word is in time with 43.3 ns of margin against 160 ns, less the routed delays of rows
C14 and C15. When a new command itself has to flush the FIFO (section 8.3), the flush adds one
cycle, 133.3 ns in all and 26.7 ns of margin. The 10 dummy cycles are therefore kept. The unit
testbench of the target (``tests/unit/host``) runs with the back end answering 3 ``clk_bus`` cycles
after ``cmd_valid`` and a ``clk_bus`` clock whose phase against SCK drifts through every value, and
it fails on a not-ready byte outside a ``clk_bus`` reset.

10.5 Resume after a clock returns
---------------------------------

Capture must resume within 10 us of a forwarded clock's return, without a host reset. The steps
are given in the following table (counted from the RTL unless marked).

=============================================================== ===================
Step                                                            Time
=============================================================== ===================
second change of the divided clock, synchronized, lost falls    at most 0.100 us
capture start-up sequence, three steps of 8 clk_sys cycles      0.267 us
settling, 32 clk_sys cycles                                     0.356 us
request flop and reset_sync release, 1 clk_sys + 2 clk_a        0.028 us
capture refill, calibration kept (8 clk_a cycles)               0.067 us
B crossing fill to its start level (stream B only)              about 0.1 us (estimate)
total                                                           0.82 us (A), about 0.92 us (B)
=============================================================== ===================

The frequency check does not lengthen this, because a stop clears its verdict and the monitor
does not see the start-up's own stop of the edge clock (section 9.4). A pause inside a start-up
runs the start-up again from the last return, so the steps of the table count from that return.
A clock that ran off its frequency without stopping resumes at
most two windows (2 us) after it is back on frequency, plus the same start-up, about 2.7 us for A
and 2.8 us for B (counted). The request flop of section 3.1 takes the place of the ready register
that released the domain before, so the counted steps are unchanged by it.

The top-level testbench measures capture following the sent stream again 811 to 833 ns after clock A
returns from a stop (stop_a_last, stop_a_latest, host_clock, release_frame_start), 892 to 918 ns
after clock B returns (stop_b_last, dr5_phase), and 1.81 us and 1.90 us after clock A and clock B
come back from 100 MHz and 140 MHz (host_clock), against the 10 us limit, on the RTL of commit
a26bc7e. The measured times exceed the count by up to 15 ns, because the table leaves out the held
cycle before the first step and the unit copies of the reset (section 3.1). Detection of the first
complete frame needs its 258 samples and the receive pipeline on top, and the DC removal of stream A
starts again from zero after a ``clk_a`` reset. Its time constant of 1024 blocks (8.5 us) does not
delay capture, but a large DC offset at the input reduces the detection margin of the first frames.

When the stop cuts short a requested calibration after an earlier pass, the return of section 9.5
adds its 418 ``clk_a`` cycles before the refill. The resume is then given in the following table, at
120 MHz and at 112 MHz, the slowest clock that the monitor can take as good (section 9.2). The
``clk_a`` steps of the table above take 0.792 us in all at 112 MHz.

=============================================================== ============= =============
Step                                                            120 MHz       112 MHz
=============================================================== ============= =============
clock's return to the release and the refill, table above       0.79 us       0.79 us
return, 418 ``clk_a`` cycles                                    3.48 us       3.73 us
total, stream A                                                 4.27 us       4.52 us
B crossing fill (stream B only)                                 about 0.1 us  about 0.1 us
total, stream B                                                 about 4.37 us about 4.62 us
=============================================================== ============= =============

The worst case leaves 5.4 us of the 10 us. A clock that ran off its frequency and cut a requested
calibration short resumes after about 6.2 us (A) and 6.3 us (B), the 2.7 and 2.8 us above plus the
return. A stop during the return starts it again, so capture resumes 4.27 us after the last return
at 120 MHz. A SOFT_RESET hold during which the clock stopped and returned has a start-up due at the
lift, so capture resumes about 4.4 us after the write that lifts it (*Sweep Detector Interface*,
section 2.4). These figures are counted from the states of section 9.5, which the RTL follows.
The top-level testbench measures calibrated 419 stream clock cycles after the logged release of the
stream's domain, the 418 of the return and the capture's own reset register. Capture follows the
sent stream again 4.26 us after clock A returns and 4.34 us after clock B returns
(host_calibrate_fallback_a, host_calibrate_fallback_b, host_calibrate_stop), and 4.31 us (A, with a
stop inside the hold) and 3.77 us (B) after the write that lifts a hold
(host_calibrate_fallback_hold), with both clocks near 120 MHz.

10.6 Memories and multipliers
-----------------------------

The snippet stores set the EBR count. A slot needs 192 / 4 = 48 words per lane, and at 140 slots a
lane holds 2 x 140 x 48 = 13,440 words of 16 bits, which Yosys maps to fourteen EBRs in 2K x 9
mode. The whole design was synthesized at 140 slots (``make synth``, Yosys ``synth_ecp5``) with
160 DP16KD, the sum of the rows of the following table, which also gives the 128-slot counts of
release 1.0 (record release-1.0-2026-12-22, 129 in all). The receive core's count includes the 10
EBRs of the CFO path of section 4.4 (record model-cfo-levels-2026-12-22).

============================================= ========= ========= ===============================
Memory                                        128 slots 140 slots Source
============================================= ========= ========= ===============================
receive core, both streams                    24        34        synthesis of the design
slot information of the scheduler             1         2         synthesis of the design
metric table with ECC, 72-bit words           4         8         synthesis of the design
snippet stores, 4 lanes x 2 buffers x 2       96        112       synthesis of the design
sample histories, 512 x 64 bits x 2           4         4         synthesis of the design
readout FIFO, 16 x 32 bits                    0         0         LUT RAM
total                                         129       160       synthesis of the design
device                                        208       208       LFE5U-85F
============================================= ========= ========= ===============================

Each stream's 17 EBRs in the receive core hold the Ca delays of M and E (7), the longest
correlator stage delays of both (6), the product energy delay (3) and the noise ring (1). The metric table is addressed by
{buffer, slot, word} with a power-of-two slot field, so 140 slots take the space of 256, and the
table takes 8 EBRs (2K x 9, eight wide) against 4 at 128 slots, and the slot
information 2 against 1. SECDED adds 8 bits to each 64-bit word, which the eight 9-bit-wide
blocks hold at no extra count. The 160 EBRs are 77% of the device. The requirements estimate 128 RAMs,
with 16 for the tables and 4 for the readout FIFOs, where the design takes 10 and none.

The multipliers per stream are given in the following table, as synthesis mapped them. Every
product in the list becomes a MULT18X18D, the channel filter's constant taps included, and the
noise of each lane and the SNR scale are written as adders in the RTL.

========================================= =========== ====================================
Use                                       Per stream  Note
========================================= =========== ====================================
channel filter, 4 outputs x 2 rails x 4   32          four unique constant taps
lag-two product, 4 lanes x 4              16          8 x 8 signed
product energy \|d\|^2, 4 lanes x 2       8           10 x 10
\|M\|^2, 4 lanes x 2 squarers             8           17 x 17 signed
noise mean, squares of the two rail sums  2           the mean removal of the format
noise g^2, 4 lanes x 2                    0           partial-product adders in the RTL
SNR scale x 385                           0           shift-and-add in the RTL
total                                     66          132 for both streams
========================================= =========== ====================================

The 132 multipliers are 85% of the device's 156 (84.6%), more than the 104 estimated in the
requirements and the 112 of the plan. The requirements counted four multipliers per detector,
while \|M\|^2 takes eight per stream, the product energy eight more and the noise mean two. The
filter's taps (-4, 6, 34, 56) can be built from two or three adders each if the multipliers are
needed elsewhere.

The logic and I/O counts of the whole image are given in the following table, from seed 1 of
record release-1.1-2026-12-22 (140 slots, release 1.1), before the CFO path of section 4.4. With
that path ``make pack`` counts 45,922 LUT4 (55%), 42,282 flip-flops (51%), 160 EBRs and the same
132 multipliers, against 41,391, 36,348, 150 and 132 before it (record
model-cfo-levels-2026-12-22). The image has not been placed and routed with it.
The LUT4 figure is nextpnr's packed count, which includes each CCU2C as two LUT4 and the LUTs of
the distributed RAM. Release 1.0 at 128 slots took 38,722 LUT4, 34,660 flip-flops and 129 EBRs.

=================== ========= ========= ====== ==========================================
Resource            Used      Device    Use    Note
=================== ========= ========= ====== ==========================================
LUT4                41,391    83,640    49%    Yosys: 17,591 LUT4, 9,179 CCU2C, 140 DPR16X4
flip-flops          36,348    83,640    43%    and 25 in I/O cells (beam select, QSPI pads)
EBR (DP16KD)        150       208       72%
MULT18X18D          132       156       85%
I/O cells           70        365       19%    34 LVDS pairs and 36 single-ended, 104 pins
=================== ========= ========= ====== ==========================================

The requirements estimate about 43,800 LUTs for the whole image. Yosys maps one snippet store at 128 slots to 253 LUT4, 83 CCU2C, 5 DPR16X4 and 413 flip-flops with 50
DP16KD, and the register bus (``host_bus``) to 961 to 965 LUT4, 85 CCU2C, 8 DPR16X4 and 1,409
flip-flops with no EBR.

The calibration result block of *Sweep Detector Interface*, section 4.9, was added after that
record. ``make synth`` at commit 0d6a74c gives 18,173 LUT4, 9,188 CCU2C, 168 DPR16X4 and 36,906
flip-flops, against 17,591, 9,179, 140 and 36,373 at commit a590b92, whose netlist is that of
release 1.1. The block thus costs 582 LUT4, 9 CCU2C, 28 DPR16X4 (12 for the lane results of the
two captures, 16 for the copies in ``clk_bus``) and 533 flip-flops. Routed, it takes 42,163 LUT4
(50%) and 36,881 flip-flops (44%) on seeds 1 to 4 of record pnr-2026-12-22-calibration-results,
772 LUT4 and 533 flip-flops more than the table above. Out of context the capture grows from 872
to 1,106 LUT4 and from 661 to 793 flip-flops (``make ooc UNIT=capture FREQ=160``, commits a590b92
and 0d6a74c). On the four seeds of that record every clock was met and every check of
``make pnr`` passed, row C18 of section 2.2 included.

The return to the last passing calibration of section 9.5 adds 309 LUT4, 104 CCU2C and 12 DPR16X4
to the synthesis of release 1.2, which gave 18,645 LUT4, 10,738 CCU2C and 168 DPR16X4.
``make synth`` at commit 9efaee7 gives 18,954 LUT4, 10,842 CCU2C, 180 DPR16X4 and 43,499
flip-flops, with 160 DP16KD and 132 MULT18X18D as before. Packed without placement (``make pack``) it takes 47,396
LUT4 (57%) and 43,474 flip-flops (52%), against 46,671 LUT4 and 43,053 flip-flops on the routed
seed 1 of release 1.2 (record synth-2026-12-23-calibration-fallback). The design with the return
has not been placed and routed.

10.7 I/O per bank
-----------------

The pins per bank are given in the following table. The LVDS pairs sit on the 2.5 V left and
right banks, and every single-ended line is 1.8 V LVCMOS on the top and bottom banks.

=========== ============================================== ========== ============
Bank        Groups                                         Pins       Standard
=========== ============================================== ========== ============
6 (left)    stream A, 16 data pairs and the forwarded      34         LVDS25
            clock on a PCLK pair
3 (right)   stream B, 16 data pairs and the forwarded      34         LVDS25
            clock on a PCLK pair
0 (top)     reference clock 1, radio control 10            11         LVCMOS18
1 (top)     beam-select 17                                 17         LVCMOS18
4 (bottom)  QSPI 6, host interrupt 1, board reset 1        8          LVCMOS18
total       all groups                                     104        LVDS25, LVCMOS18
=========== ============================================== ========== ============

The 17 beam-select registers are placed in the output registers of their I/O cells (seed 1 of
the routed design of section 2.2, ``scripts/io_budget.py``), so data and strobe leave on the same
``clk_sys`` edge.

10.8 Out-of-context timing of the new units
-------------------------------------------

Each new unit was placed and routed alone with nextpnr-ecp5, on one to five seeds (a range gives
the seeds' spread), with its clocks a third above their targets, so 160 MHz for ``clk_a`` and
``clk_b``, 120 MHz for ``clk_sys`` and 80 MHz for ``clk_bus``. Every row but the capture with lane
results and the register bus with calibration copies has a record in ``runs/`` (model-cfo-2026-12-22
for the CFO row, pnr-2026-12-22-clk-a-margin for the seven after it, release-1.0-2026-12-22 for the
detector with the CFO gain, the no-gap rule and the pass test together, release-1.1-2026-12-22 for
the two after that, pnr-2026-12-22-clk-a-third for the five after those,
synth-2026-12-23-calibration-fallback for the capture with the return, model-dcround-2026-12-23 for
the channel filter with the DC mean in quarter LSB and startup-2026-12-23-stop-at-restart for the
clock monitor and the reset controller), and those two rows name their make target and commit. The
routed whole design remains the reference. The results are given in the following table.

========================================= ============ ==================== ====================
Unit                                      Clock        Run at (MHz)         Fmax (MHz)
========================================= ============ ==================== ====================
snippet store, 128 slots                  clk_a        160                  174 to 197
snippet store, 128 slots                  clk_bus      80                   276 to 308
snippet store, every port registered      clk_a        160                  186 to 194
snippet store, every port registered      clk_bus      80                   139 to 152
snippet store, 140 slots                  clk_a        160                  180
snippet store, 140 slots                  clk_bus      80                   117
metric table with ECC                     clk_sys      120                  216 to 232
metric table with ECC                     clk_bus      80                   97 to 105
sweep scheduler, with the write stage     clk_sys      120                  143.5 (91.4 without)
clock monitor                             clk_sys      120                  204
register bus (host_bus)                   clk_bus      80                   131 to 153
register bus (host_bus)                   clk_sys      120                  201 to 224
register bus (host_bus)                   clk_a        160                  215 to 271
register bus (host_bus)                   clk_b        160                  331 to 395
channel filter, pair registers            clk_a        160                  191.2
frame detector, half-turn in s5           clk_a        160                  179.0
frame detector, CFO gain in the CORDIC    clk_a        160                  162.2 to 183.4
window unit, registered message           clk_a        160                  170.7
frame detector, pass test on the squares  clk_a        160                  185.8
capture, registered calibration tests     clk_a        160                  216.2
window unit, registered head tests        clk_a        160                  176.9
channel filter, clamps by bit tests       clk_a        160                  225.1
stream B crossing, registered FIFO flags  clk_a        160                  183.3
stream B crossing, registered FIFO flags  clk_b        160                  239.1
ranker, reset copy per group              clk_sys      120                  157.5
frame detector, release 1.0               clk_a        160                  177.9
ranker, two shadows, registered flags     clk_sys      120                  158.6
correlator, reset copy per stage and rail clk_a        160                  214.3
window unit, candidates and close flags   clk_a        160                  197.0
snippet store, write stage per lane       clk_a        160                  192.6
snippet store, write stage per lane       clk_bus      160                  295.2
stream B crossing, compare per pointer    clk_a        160                  201.5
stream B crossing, compare per pointer    clk_b        160                  232.9
capture with lane results                 clk_a        160                  218.5
register bus with calibration copies      clk_bus      80                   140.1
capture with the return to the last pass  clk_a        160                  220.6
channel filter, DC mean in quarter LSB    clk_a        160                  232.2
clock monitor, forwarded and fabric       lvds_a_clk   320                  722.5
clock monitor, forwarded and fabric       clk_a        320                  768.6
clock monitor, forwarded and fabric       clk_sys      320                  199.0
reset controller with monitor resets      lvds_a/b_clk 320                  1,270.7 and 1,406.5
reset controller with monitor resets      clk_sys      320                  233.6
========================================= ============ ==================== ====================

The seven rows after the CFO row are seed 1 of record pnr-2026-12-22-clk-a-margin. On the RTL
before that record the same runs gave 179.0, 199.7, 186.6, 191.2, 199.0, 216.5 and 150.6 MHz, so
the window unit and the stream B crossing lost out of context some of what they gained in the whole
design. The receive core alone reaches only 136.4 MHz at 160 MHz, because its multipliers are not
bound to sites out of context, and the sweep scheduler does not pack alone, because its
beam-select registers must go into I/O cells.

The capture with lane results is ``make ooc UNIT=capture FREQ=160`` at commit 0d6a74c, seed 1,
with 1,106 LUT4 and 793 flip-flops, and its worst path is the run compare of before (run_length to
run_longer). The register bus with the two calibration copies is ``make ooc UNIT=host_bus FREQ=80``
at commit e28255d, which times every clock of the unit against 80 MHz. It gives 232.1 MHz for ``clk_a``,
300.8 for ``clk_b`` and 228.4 for ``clk_sys`` with 1,631 LUT4 and 1,790 flip-flops, and its worst
``clk_bus`` path is the register read select, not the calibration read.

The clock monitor and the reset controller were run with ``make ooc UNIT=clock_activity FREQ=320``
and ``make ooc UNIT=reset_ctrl FREQ=320`` at commit a26bc7e (record
startup-2026-12-23-stop-at-restart). The run times every clock of a unit at one frequency, here a
third above the 240 MHz of the forwarded clock, so their ``clk_sys`` rows miss 320 MHz but are
well above the 120 MHz of this section. The monitor uses 77 LUT4 and 48 flip-flops, and its worst
``clk_sys`` path is the frequency verdict (``toggle`` to ``bad``).

The channel filter with the DC removal of section 4.4 is ``make ooc UNIT=rx_frontend FREQ=160`` at
commit 4bf1902, seed 1, with 1,783 LUT4 and 1,216 flip-flops. Its worst path runs from the DC state
through the mean and y into a pair register.

10.9 External interface timing
------------------------------

nextpnr-ecp5 times no path that starts or ends at a pin against the device at the other end, and it
gives no delay for the I/O buffers, the global clock trees, the clock-to-out of an I/O cell register
or the edge clock side of the IDDRX2F. Each external interface therefore has its budget in this
section. ``scripts/io_budget.py`` traces every pin path of the quad-SPI port, the beam-select port
and the radio control inputs through the SDF of the routed design, takes every other figure by its
symbol from the tables of this section, and checks ``EYE_MIN_TAPS`` of ``rtl/sweep_pkg.sv`` against
the stream input budget. ``make pnr`` runs it on every seed. It fails on a negative margin, on a
figure that a budget uses and that is missing, has no source or is not a number, and on a path that
it cannot trace.

The source of every figure in the tables of this section opens with its kind, which is one of data
sheet, technical note, timing database, assumed, design, budget and measured. The data sheet is
the *ECP5 and ECP5-5G Family Data Sheet* and the technical note is the *ECP5 and ECP5-5G
High-Speed I/O Interface* technical note, and a figure taken from either names the section where
it was read. The timing database is the Project Trellis ECP5 timing database installed with the
flow's Trellis tools, and a figure taken from it names the speed grade, the cell type and the arc
or timing check, in the database's own names. A design figure is set by this design or its data
formats, a budget figure is an allowance made in another section of this specification, and a
measured figure comes from the routed design. An assumed figure is an allowance that no source
read so far gives. A device figure marked assumed names the section of the data sheet or the
technical note where it is to be confirmed. Radio, host and board figures marked assumed are to
be confirmed against the radio's and the host's datasheets and the board design.
``scripts/io_budget.py`` fails on a figure whose source has another kind, on a vendor document
cited without a section and on a timing database source without its speed grade, cell type and
arc. It reads every timing database figure of the tables in the installed database
(``ECP5/timing/speed_8/cells.json`` of the Trellis database that ``ecppack`` uses) and fails when
a figure differs from it by more than 0.5 ps, or when the database or the arc cannot be read.

10.9.1 Device figures
^^^^^^^^^^^^^^^^^^^^^

The figures of the device's single-ended buffers, clock trees and I/O registers are given in the
following table. A spread is the largest difference of a figure between two pins or cells of one
bank, or between the two edges of one pin.

=============== ================================================ ====== ====== ===== ==============================
Symbol          Figure                                           Min    Max    Unit  Source
=============== ================================================ ====== ====== ===== ==============================
in_buffer       LVCMOS18 input buffer, pin to fabric             1.145  1.237  ns    timing database, speed 8,
                                                                                     PIO:IOTYPE=LVCMOS18, PAD to
                                                                                     PADDI
in_spread       LVCMOS18 input buffer spread                     -      0.3    ns    assumed, data sheet, DC and
                                                                                     switching characteristics
global_tree     DCCA and primary clock tree insertion            0.0    3.0    ns    assumed, data sheet, External
                                                                                     Switching Characteristics
tree_skew       primary clock skew between two registers         -      0.5    ns    assumed, as global_tree
io_clock_to_out I/O cell output register (OREG), clock to pad    1.018  1.018  ns    timing database, speed 8,
                data input                                                           IOLOGIC:MODE=OREG, CLK to
                                                                                     IOLDO
tsreg_clock_out I/O cell tristate register (TSREG), clock to     0.763  0.763  ns    timing database, speed 8,
                pad tristate input                                                   IOLOGIC:MODE=TSREG, CLK to
                                                                                     IOLTO
io_out_spread   io_clock_to_out spread                           -      0.2    ns    assumed, as global_tree
out_buffer      LVCMOS18 output buffer at the default drive, pad 1.441  1.734  ns    timing database, speed 8,
                data input to pin                                                    PIO:IOTYPE=LVCMOS18, PADDO to
                                                                                     PAD
tristate_buffer LVCMOS18 output buffer at the default drive, pad 1.750  2.027  ns    timing database, speed 8,
                tristate input to pin                                                PIO:IOTYPE=LVCMOS18, PADDT to
                                                                                     PAD
out_load        output buffer delay added by the board's load    0.0    1.0    ns    assumed
out_spread      LVCMOS18 output buffer spread                    -      0.3    ns    assumed, data sheet, DC and
                                                                                     switching characteristics
=============== ================================================ ====== ====== ===== ==============================

The timing database gives each arc as the minimum, typical and maximum delay of the vendor tool's
timing model for the speed grade, in ps. Project Trellis builds it from that tool's back-annotated
timing of small test designs in the 45k device, with each I/O type set and every other buffer
setting left at its default. The constraint file sets no drive or slew on any single-ended pin, so
the database's LVCMOS18 arcs are those of the buffers used here. A late path, checked against
setup, takes the maximum of each delay, and an early path, checked against hold, takes the
minimum. A setup or hold requirement takes its maximum in either case. The I/O register arcs have
equal minimum and maximum, so only the buffer arcs differ between the two sides.

The database holds no figure for the following device terms, so they stay assumed.

================================================== =====================================================
Figures                                            Reason
================================================== =====================================================
``in_spread``, ``out_spread``, ``io_out_spread``   The database gives one arc per I/O type or register
                                                   mode, the same for every pin, so it holds no
                                                   difference between two pins.
``global_tree``, ``tree_skew``                     The database has no global buffer or primary clock
                                                   entry, and its interconnect figures cover the
                                                   general routing only. nextpnr 0.11.1 writes the DCCA
                                                   and the global wires with no delay.
``lvds_in_jitter``, ``eclk_jitter``,               The database gives delays and timing checks, never
``delayf_jitter``                                  jitter, and has no ECLKSYNCB or CLKDIVF entry.
``delayf_step``                                    The database has no DELAYF entry.
``out_load``                                       The database does not state the load of its output
                                                   arcs.
================================================== =====================================================

No public copy of the data sheet's timing tables could be read, so those figures still name the
data sheet or technical note section where they are to be confirmed. The technical note gives its
IDDRX2F window as the example for a ``GDDRX2_RX.ECLK.Centered`` interface at 400 MHz, names no
speed grade for it, and refers to the data sheet for the current setup and hold. The same section
gives ``tDVA_GDDRX2`` and ``tDVE_GDDRX2`` of an aligned receive interface (-0.344 ns and 0.344 ns,
each plus half a bit), which this design does not use because each lane is calibrated with its
DELAYF.

The database also gives arcs that no budget takes. The LVDS input buffer (``PIO:IOTYPE=LVDS``,
PAD to PADDI, 0.437 ns) is a fixed offset that the calibration removes (section 10.9.2). No input
of the image uses an I/O cell input register, so the ``IREG`` checks do not apply. The database
gives 0.113 ns of ``TXDATA0`` setup for ``OREG`` and 0.155 ns of ``TSDATA0`` setup for ``TSREG``,
while nextpnr times the fabric paths into those registers with 0.100 ns. The worst such path of
the beam-select registers arrives 7.51 to 7.88 ns after the ``clk_sys`` edge on the four seeds of
section 10.9.7, 3.1 ns inside the period with either figure, and the quad-SPI pad registers have
more than 12 ns of slack on SCK.

10.9.2 Stream input and calibration acceptance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each data pair passes through its DELAYF into an IDDRX2F on the edge clock of the stream's
forwarded clock (section 4). The calibration sets the DELAYF of each lane on its own, which removes
every fixed offset between a pair and the edge clock: the board skew, the radio's fixed
clock-to-data skew, the input buffers, the edge clock tree and the DELAYF's own delay. Whatever it
cannot remove either narrows the eye of a lane or moves the eye after calibration. The figures of
this budget are given in the following table.

=============== ================================================ ====== ====== ===== ==============================
Symbol          Figure                                           Min    Max    Unit  Source
=============== ================================================ ====== ====== ===== ==============================
lvds_bit        bit period at 480 Mb/s                           2.083  2.083  ns    design, data formats, section 1
radio_edge_skew radio clock-to-data skew, change between the     -      0.200  ns    assumed
                rising and falling edges of one pair
radio_jitter    radio data jitter against its forwarded clock,   -      0.150  ns    assumed
                peak to peak
board_isi       intersymbol interference and crosstalk of one    -      0.050  ns    assumed
                pair on the board
lvds_in_jitter  LVDS input buffer duty-cycle distortion and      -      0.100  ns    assumed, data sheet, DC and
                jitter, data against clock                                           switching characteristics
eclk_jitter     jitter added by ECLKSYNCB and the edge clock     -      0.050  ns    assumed, data sheet, External
                tree                                                                 Switching Characteristics
delayf_jitter   DELAYF jitter                                    -      0.020  ns    assumed, technical note, DELAYF
iddr_window     IDDRX2F sampling window, setup and hold          -      0.640  ns    technical note, section 5.13.2,
                                                                                     Receive Centered Interface,
                                                                                     0.320 ns setup and 0.320 ns
                                                                                     hold at 400 MHz
iddr_setup      IDDRX2F data setup to the edge clock at the cell 0.284  0.284  ns    timing database, speed 8,
                                                                                     IOLOGIC:MODE=IDDRX2F, DI
                                                                                     setup to ECLK
iddr_hold       IDDRX2F data hold after the edge clock at the    0.098  0.098  ns    timing database, speed 8,
                cell                                                                 IOLOGIC:MODE=IDDRX2F, DI hold
                                                                                     to ECLK
delayf_step     DELAYF step                                      0.025  0.025  ns    assumed, technical note, DELAYF
delayf_steps    DELAYF steps from setting 0 to setting 127       127    127    steps design, capture
fpga_drift      drift of the data path against the edge clock    -      0.150  ns    assumed
                over voltage and temperature, each way
radio_drift     drift of the radio's clock-to-data skew, each    -      0.100  ns    assumed
                way
dwell_jitter    jitter beyond what one dwell of 4,096 bits       -      0.040  ns    assumed, 10 ps rms random
                shows, each way                                                      jitter, 7 against 3.5 sigma
=============== ================================================ ====== ====== ===== ==============================

The data-valid window at the IDDRX2F is the bit period less every term that closes the eye of one
lane, 2.083 - 0.200 - 0.150 - 0.050 - 0.100 - 0.050 - 0.020 = 1.513 ns. The calibration counts a tap
good only when the IDDRX2F samples the lane without error for a whole dwell, so its widest run is
that window less the IDDRX2F sampling window, 1.513 - 0.640 = 0.873 ns or 34 whole taps. The
sampling window is the technical note's figure for a centred interface without calibration, which
includes the spread of the clock and data paths over process. It is kept in full, although the
calibration removes that part. The timing database gives the IDDRX2F cell alone 0.284 ns of setup
and 0.098 ns of hold against ECLK, a window of 0.382 ns. ``scripts/io_budget.py`` takes the wider
of the two windows, so the technical note's 0.640 ns stays in the budget, and the database's
figure would decide only if it grew past it.

Nothing moves the tap after calibration, so the chosen tap must keep good taps on each side for the
drift of the data path against the edge clock (0.150 ns), the radio's drift (0.100 ns) and the
jitter that one dwell does not show (0.040 ns), 0.290 ns in all. That takes 12 good taps on each
side, so the widest run must be at least 2 x 12 + 1 = 25 taps (0.625 ns).

The calibration places a lane at tap best_start + floor(L / 2) of its widest error-free run of L
taps, the centre for an odd L and half a tap late for an even one, which keeps floor((L - 1) / 2)
good taps on the short side. A lane passes when L is at least ``EYE_MIN_TAPS``, 25 taps, so every
calibrated lane keeps at least 12 good taps (0.300 ns) on each side. A run of 24 taps or fewer on
any lane fails the calibration. The widest run is taken over settings 0 to 127, 3.175 ns, which
holds one bit and the expected run (2.956 ns), so a whole eye of the expected width always lies
inside the sweep. A wider eye can be cut by either end of the sweep, but its widest run is then
longer than 3.175 - 2.083 = 1.092 ns (43 taps) and passes. The results are given in the following
table (``scripts/io_budget.py``).

================================================ ========== ========
Figure                                           ns         Taps
================================================ ========== ========
data-valid window at the IDDRX2F                 1.513
error-free run expected at calibration           0.873      34
drift to cover on each side of the chosen tap    0.290      12
shortest run that passes, EYE_MIN_TAPS           0.625      25
kept on the short side at EYE_MIN_TAPS           0.300      12
margin of the acceptance over the drift          0.010
expected run less EYE_MIN_TAPS                   0.225      9
sweep less one bit and the expected run          0.219
================================================ ========== ========

Until this budget the acceptance was 4 taps. A lane with a 100 ps run then passed and was set with
one good tap (25 ps) on its short side, so a drift of more than 25 ps after calibration gave bit
errors (design review, DR-29).

A calibration that fails leaves the stream uncalibrated, with no valid sample words. A lane's run is
judged at the end of its own sweep, but the engine goes on with the next lane, and ``cal_error`` is
set only when the whole calibration ends, after the sweep of all 16 lanes and the alignment. Every
lane is left at tap best_start + floor(L / 2) of its widest run, or at tap 0 when L is 0, so a
failing lane can be inspected at its best setting. What the host sees is given in *Sweep Detector
Interface*, sections 2.2 and 4.9.

10.9.3 Quad-SPI inputs
^^^^^^^^^^^^^^^^^^^^^^

SCK enters bank 4 on pin AA22, which has no PCLK connection, and reaches its global buffer through
general routing. IO[3:0] are taken by fabric registers on SCK, some of them through up to four LUT
levels of the command and address decode, and CS_n is the asynchronous reset of every SCK register.
The four data bits and the four release flops leave from the output and tristate registers of the
I/O cells, which share SCK and the CS_n reset. ``scripts/io_budget.py`` traces each input from the
output of the pin's I/O cell through every net and LUT to the register input, and each output from
the pad register to the pin. The worst pin path of the routed timing report must be one of the
traced paths with the same delay. A cell input with neither a delay arc nor a timing check, a pad
without a register and a pad register in the fabric fail the check. The host and board figures of
*Sweep Detector Interface*, section 4.1, are repeated in the following table, with the minimum
figures that the interface does not give.

=============== ================================================ ====== ====== ===== ==============================
Symbol          Figure                                           Min    Max    Unit  Source
=============== ================================================ ====== ====== ===== ==============================
sck_half        SCK high and low time                            9.0    -      ns    assumed, 45 % of the 20 ns
                                                                                     period
host_out        host IO output delay after SCK fall              0.0    3.0    ns    assumed, interface, section
                                                                                     4.1, 0 ns min
host_setup      host setup before SCK rise                       -      2.0    ns    assumed, interface, section 4.1
host_hold       host hold after SCK rise                         -      1.0    ns    assumed, interface, section 4.1
board_host      board delay on each host line                    0.0    1.0    ns    assumed, interface, section
                                                                                     4.1, 0 ns min
cs_lead         CS_n fall to first SCK rise                      10.0   -      ns    assumed, interface, section 4.1
cs_lag          last SCK rise to CS_n rise                       10.0   -      ns    assumed, interface, section 4.1
=============== ================================================ ====== ====== ===== ==============================

The host launches IO at the falling SCK edge, so a nibble is valid 9 - 3 = 6 ns before the next
rising edge at the host's pins and held 9 ns after it. The board and the input buffers can skew SCK
against any other host line by 1 + 0.3 = 1.3 ns. The setup budget takes the global tree as 0 ns and
the hold budget as 3 ns, the worst case for each. With the routed delays from the SCK pin to the
register clock (minimum and maximum) and from the pin to the register input, the four margins are

- IO setup: 6 - 1.3 - pin to register (max) - register setup + SCK to register (min),
- IO hold: 9 - 1.3 + pin to register (min) - register hold - SCK to register (max) - 3,
- CS_n release: 10 - 1.3 - CS_n to register (max) - release setup + SCK to register (min),
- CS_n assertion: 10 - 1.3 + CS_n to register (min) - removal - SCK to register (max) - 3.

With the SCK route of 2.15 ns, the worst IO path may therefore take up to 6.85 ns less the
register's setup time. The IO paths are not constrained during placement, so their delay follows
wherever the placer puts the shift and decode registers. Checked with the same script, the four
seeds of set h of an earlier design leave 0.85 to 3.21 ns of IO setup margin, while the four seeds
of set f, with worst IO paths of 7.22 to 9.81 ns, miss it by 0.37 to 2.96 ns (record
pnr-2026-12-21-whole-image). Before the quad-SPI target was kept in a region beside bank 4, seed 4
of the final netlist missed the IO setup budget by 0.39 ns, with a 7.24 ns path from IO[0] through
five LUT levels of the command and address decode (section 10.10, record
pnr-2026-12-21-chain-floorplan).

10.9.4 Quad-SPI read data
^^^^^^^^^^^^^^^^^^^^^^^^^

The host samples each read nibble on the rising SCK edge after the one that launched it. SCK reaches
the image and the data return to the host through up to 1 ns of board each way, so the read data
must be valid 20 - 2 - 1 - 1 = 16 ns after the SCK edge at the image's pin. They must not change
within 2 ns of it, which covers the host's hold of 1 ns and keeps 1 ns in hand, because the board
delay can only add to the hold. The path from the SCK pin to the IO pins is the SCK input buffer,
the general routing to the global buffer (routed), the global tree, the clock-to-out of the I/O cell
register, the register to the pad (routed), the output buffer and the delay that the board's load
adds. A data bit leaves the output register (``OREG``) through the buffer's data input, and the
release of a line leaves the tristate register (``TSREG``) through the buffer's tristate input, so
each path has its own register and buffer arcs. The terms on the routed designs of section 10.9.7
are given in the following table in ns.

=========================================== ========== ========== ========== ==========
Term                                        Data,      Data,      Tristate,  Tristate,
                                            latest     earliest   latest     earliest
=========================================== ========== ========== ========== ==========
SCK input buffer (``in_buffer``)            1.237      1.145      1.237      1.145
SCK pin to global buffer (routed)           2.321      2.149      2.321      2.149
global tree (``global_tree``)               3.0        0.0        3.0        0.0
register clock to pad (``io_clock_to_out``  1.018      1.018      0.763      0.763
or ``tsreg_clock_out``)
register to pad (routed)                    0.100      0.100      0.050      0.050
output buffer (``out_buffer`` or            1.734      1.441      2.027      1.750
``tristate_buffer``)
board load (``out_load``)                   1.0        0.0        1.0        0.0
SCK pin to IO pin                           10.410     5.853      10.398     5.857
=========================================== ========== ========== ========== ==========

The latest path, 10.410 ns, leaves 5.590 ns of the 16 ns, and the earliest, 5.853 ns, is 3.853 ns
above the 2 ns minimum. With the assumed buffers and clock-to-out that the database replaced, the
same seeds left 4.579 ns and 0.999 ns.

Earlier versions of this budget allowed 20 - 2 - 1 = 17 ns, counting the board delay once, and left
14.58 ns of it to the four device figures, which had no values (design review, DR-30).

10.9.5 Beam-select
^^^^^^^^^^^^^^^^^^

Every beam-select output leaves from the output register of its I/O cell on ``clk_sys``, and data
and strobe change on the same edge, so only the spread of their clock-to-out and buffers enters the
skew at the radio. ``scripts/io_budget.py`` checks from the log and the routed report that all 17
registers are in their I/O cells and that no beam-select pin is driven from the fabric, and takes
each register's pad path and clock arrival from the SDF. The radio and board figures of this budget
and of the radio control budget are given in the following table.

=============== ================================================ ====== ====== ===== ==============================
Symbol          Figure                                           Min    Max    Unit  Source
=============== ================================================ ====== ====== ===== ==============================
radio_setup     radio setup time to the bs_strobe rise           -      5.0    ns    assumed, interface, section 3.2
radio_hold      radio hold time after the bs_strobe rise         -      5.0    ns    assumed, interface, section 3.2
board_skew      board skew between two beam-select lines or two  -      1.0    ns    assumed
                radio control lines
pin_allowance   output register to pin in the sweep-end budget   -      5.0    ns    budget, section 10.1
ctrl_high       sweep start and frame start high time            30.0   -      ns    assumed, data formats, section 6
sweep_lead      sweep start to the first frame start             100.0  -      ns    assumed, data formats, section 6
sector_before   sector ID stable before the frame start rises    10.0   -      ns    assumed, data formats, section 6
sector_after    sector ID stable after the frame start rises     80.0   -      ns    assumed, data formats, section 6
=============== ================================================ ====== ====== ===== ==============================

The skew between any two beam-select pins at the radio is the clock skew, the routed spread of clock
arrival and pad path, the spreads of the register and the output buffer and the board skew,
0.5 + 0.0 + 0.2 + 0.0 + 0.3 + 1.0 = 2.0 ns on every routed seed. Data change one ``clk_sys`` period
before the strobe rises and one period after it, which leaves 11.111 - 2.0 - 5.0 = 4.111 ns of setup
and of hold margin at the radio. The output register to the pin takes at most the register's
clock-to-out, the routed register to pad, the output buffer and the board's load,
1.018 + 0.100 + 1.734 + 1.0 = 3.852 ns, which leaves 1.148 ns of the 5 ns counted in section 10.1.
The database's clock-to-out is 0.018 ns above the 1.0 ns assumed before, but its output buffer and
the assumed load take 2.734 ns, 0.766 ns below the 3.5 ns allowed before for the two together. The
margin therefore grew from 0.400 ns, and the port needed no change.

10.9.6 Radio control
^^^^^^^^^^^^^^^^^^^^

Sweep start and frame start each pass through two flops into ``clk_sys``, and the sector ID bits
through two flops of their own. The sector ID is taken at the edge on which the frame start's second
flop first reads high (section 5.3). That edge comes one to two ``clk_sys`` periods after the frame
start reaches its first flop, less the flop's hold or plus its setup. It can be two periods because a
transition inside the first flop's setup and hold window may be missed by one edge. The sector ID
must then be stable at its own first flop through that flop's setup and hold window.
``scripts/io_budget.py`` takes the route from each pin to its flop and the flops' setup and hold
from the SDF, and adds the input buffer spread, the clock skew and the board skew of the tables
above. The radio must hold the sector ID from 10 ns before to 80 ns after the rise of frame start,
so the margins are

- before: period - frame hold - spreads + frame start route (min) - sector route (max) - sector
  setup + 10 - board skew,
- after: 80 - board skew - 2 x period - frame setup - spreads - frame start route (max) + sector
  route (min) - sector hold,
- pulse: 30 - period - setup - hold - input spread, so that a high pulse holds one whole sampling
  window,
- sweep lead: 100 - board skew - period - setup - hold - spreads - sweep start route (max) + frame
  start route (min), so that the sweep start is seen at least one ``clk_sys`` edge before the
  first frame start, which then takes slot 0 (section 5.3),

where the spreads are the input buffer spread, the clock skew and the routed spread of clock arrival.
On seed 1 the sector ID must be stable from 13.133 ns to 27.068 ns after the frame start edge at
the pins, which leaves 22.133 ns before and 51.932 ns after it.

The frame start also passes through two flops into ``clk_a`` for its stamp (crossing C4). That path
sets the stamp's resolution of one ``clk_a`` cycle (section 10.2) and has no margin of its own to
meet. Its input buffer and route come ahead of the 25 ns (``STAMP_SYNC_NS``) that sections 5.2 and
10.1 count from the pin edge to the stamp. The route to the first flop takes 4.137 to 4.902 ns on
the four seeds of section 10.9.7, so with ``in_buffer`` at 1.237 ns the stamp can come up to 6.1 ns
later than counted. The smallest legal margin of section 10.1, 13.1 ns for a frame 48 samples early
on one stream and missed on the other, then keeps 7.0 ns, and the backstop keeps at least
39 - 6.1 = 32.9 ns over the latest legal record.

10.9.7 Results
^^^^^^^^^^^^^^

The margins on the routed designs of seeds 1 to 4, placed and routed by ``make pnr`` from the
netlist of commit ee43084 (release 1.2), are given in the following table in ns (record
io-budget-2026-12-23-timing-database). They equal the margins of record release-1.2-2026-12-22,
except the two read data margins and the beam-select register to pin, which follow the timing
database figures. The stream input budget does not depend on the seed.

========================================== ========== ========== ========== ==========
Figure (ns)                                Seed 1     Seed 2     Seed 3     Seed 4
========================================== ========== ========== ========== ==========
worst IO pin to SCK register (routed)      4.125      3.968      5.895      3.919
QSPI IO setup                              2.724      2.881      0.954      2.930
QSPI IO hold                               3.344      3.375      3.526      3.337
CS_n release                               8.227      8.639      8.467      8.623
CS_n assertion                             4.003      4.017      4.017      4.017
QSPI read data valid, of 16 ns             5.590      5.590      5.590      5.590
QSPI read data held, over 2 ns             3.853      3.853      3.853      3.853
beam-select setup at the radio             4.111      4.111      4.111      4.111
beam-select hold at the radio              4.111      4.111      4.111      4.111
beam-select register to pin, of 5 ns       1.148      1.148      1.148      1.148
sector ID stable needed after frame start  13.133 to  12.771 to  13.262 to  13.592 to
                                           27.068     26.879     27.306     27.758
sector ID before frame start               22.133     21.771     22.262     22.592
sector ID after frame start                51.932     52.121     51.694     51.242
sweep start and frame start pulse          18.358     18.358     18.358     18.358
sweep start lead                           86.628     86.714     86.875     88.219
stream acceptance over the drift           0.010      0.010      0.010      0.010
========================================== ========== ========== ========== ==========

Every margin is positive on the four seeds, so the check passes on all four. The QSPI IO setup
margin is the only one that depends much on placement. The room that each budget leaves its
assumed device figures is given in the following table, at the worst seed. A figure read later
can exceed its allowance by that much before the budget fails.

================================ ===================================== ========= ====================
Budget                           Assumed device figures                Allowed   Room left
================================ ===================================== ========= ====================
acceptance over the drift        ``fpga_drift``, with the radio's      0.290 ns  0.010 ns
                                 drift and the dwell jitter
acceptance over the drift        ``delayf_step``                       25 ps     down to 24.2 ps
tap sweep over a bit and the run ``delayf_step``                       25 ps     down to 23.3 ps
expected run over EYE_MIN_TAPS   ``lvds_in_jitter``, ``eclk_jitter``,  0.170 ns  0.248 ns
                                 ``delayf_jitter``
QSPI read data valid             ``global_tree``, ``out_load`` at      4.0 ns    5.590 ns
                                 their maximum
QSPI read data held              the same at their minimum             0.0 ns    met with both at
                                                                                 0 ns, 3.853 ns left
beam-select register to pin      ``out_load`` at its maximum           1.0 ns    1.148 ns
beam-select setup and hold       ``tree_skew``, ``io_out_spread``,     1.0 ns    4.111 ns
                                 ``out_spread``
QSPI IO setup                    ``in_spread``                         0.3 ns    0.954 ns
QSPI IO hold, CS_n assertion     ``in_spread``, ``global_tree`` at its 3.3 ns    3.337 ns
                                 maximum
radio control                    ``in_spread``, ``tree_skew``          0.8 ns    18.358 ns
================================ ===================================== ========= ====================

The acceptance is counted in taps, so its margin rests on the DELAYF step as much as on the
drift. A step of 24 ps keeps 12 x 24 = 288 ps on the short side against 290 ps of drift and fails
the check, and ``EYE_MIN_TAPS`` would then have to rise to 2 x ceil(0.290 / 0.024) + 1 = 27 taps.
The beam-select register to pin is held to the 5 ns of section 10.1. The smallest legal margin
there, 7.0 ns once the stamp's input path of section 10.9.6 is counted, can take a larger
allowance if the board's load needs it.

10.10 Floorplan and clock closure
---------------------------------

Each stream's logic is kept on its own half of the die. The flow script ``scripts/floorplan.py``,
run by nextpnr before placement, binds the snippet store EBRs (section 7.5) and the 66 multipliers
of each receive chain to sites, and the placer gathers the rest of each chain around them. The
device has 156 MULT18X18D in three DSP rows (y = 10, 34 and 58), 28 columns left of the centre and
24 right of it. Chain A takes DSP columns from the left edge and chain B from the right edge, in
the order of the data: channel filter (32), correlator (24) and detector (10). Each unit takes a
band of whole columns, filled row by row, so that a unit's groups of four taps sit side by side
and both detectors end by the window unit in the middle. The filter and the correlator span the
three rows. The detector takes the two lower rows only, because with its multipliers in all three
its paths from \|M\|^2 to the candidate compare were the worst of ``clk_a``. Chain A then lies in
columns 4 to 54 and chain B in columns 69 to 119. Region constraints on the logic cells were not
used, because the static placer's legaliser and HeAP's analytic stage did not finish on them
within 20 minutes. After routing, ``scripts/check_floorplan.py`` fails the place-and-route stage
unless every chain multiplier lies on its side of the centre and each chain has 66.

Without the binding the placer spread both chains over the die, and ``clk_a`` reached 90.8 to
109.5 MHz (record pnr-2026-12-21-whole-image). With it, the paths that still failed were taken off
the clock by registers that keep every latency: the channel filter's pairs, the CORDIC's
half-turn, the window edges and entry enables (section 5.1), reset copies for the record FIFO,
the snippet stores and the correlators, and a copy of each ``clk_a`` counter before the host
snapshot. The design is placed with HeAP and routed with router2 and its timing-driven rip-up.

After routing, ``scripts/endpoint_report.py`` times every register-to-register path of the routed
SDF and lists the worst twenty endpoints of each clock. The stage fails unless its worst path of
each clock equals nextpnr's critical path and Fmax, and every endpoint arrival equals nextpnr's
own. The paths it showed next were taken off the clock in the same way, again with no change of
latency (record pnr-2026-12-22-clk-a-margin). The changes are given in the following table.

======================================== ===================================================
Path                                     Change
======================================== ===================================================
detector \|M\|^2 to the candidate        pass test made on the two squares, in the stage
compare                                  that adds them, with the energy test in the limit
detector lane compares                   each lane pair compares registered copies of its own
capture calibration run to best          run length, compare and lane decodes registered
correlator resets                        a copy for each rail of each adder stage and one for
                                         the rest, each in its own process, because synthesis
                                         had merged the four copies into one
record FIFO and B crossing flags         full and empty compares made on the next pointers and
                                         registered
window closing and entry enables         head tests registered, a copy of the stamp and of
                                         det_ready, and one entry enable per field group
channel filter clamp                     bit tests instead of compares
scheduler retirement                     held window and results load while no retirement is
                                         in progress, instead of on the retire cone
ranker cell clear                        a registered reset copy per group of sixteen cells
ranker stream decision                   empty and last tests of each order's count taken
                                         from registered flags, not from the decremented count
======================================== ===================================================

The margins of record pnr-2026-12-22-clk-a-margin (``clk_a`` 121.9 to 135.2 MHz) were measured
before the CFO gain and the no-gap rule of section 4 were merged. With them, and with the dwell
verdict of the capture registered, the release run on seeds 1 to 4 with every check of ``make pnr``
gave the results of the following table (record release-1.0-2026-12-22), in MHz.

====== ======= ======= ======= ======= ======== =========================
Seed   clk_a   clk_b   clk_sys clk_bus qspi_sck Stage
====== ======= ======= ======= ======= ======== =========================
1      124.9   138.3   109.7   83.3    153.1    passes (committed seed)
2      120.8   136.3   95.3    80.5    145.5    passes
3      124.9   148.1   110.0   82.7    156.3    passes
4      124.7   124.2   113.4   81.0    148.2    passes
====== ======= ======= ======= ======= ======== =========================

Every clock meets its target on all four seeds, and hold, the crossing check, the I/O budgets, the
floorplan check and the endpoint check pass on all four. ``clk_a`` has 0.7 to 4.1% margin, short
of the 5% aimed at, and ``clk_sys`` 5.9 to 26.0%. The worst ``clk_a`` endpoints of the release run
are single registers that drive many loads across a long route, with 6.4 to 7.3 ns of routing:
the snippet writers' copy valid to the write enables of their 50 EBRs,
the B crossing's read reset to its empty compare, the window unit's held valid, the correlator's
RAM address and the reset of the clk_a snapshot's hold registers. The seeds of one netlist spread
by about 4 to 10% in ``clk_a``, so the margin of a seed can be lost to a change in the receive
chains.

For release 1.1 (140 slots) those registers were copied per group of loads (the correlator RAM
address per slice, the snippet write enables per lane, the window unit's record hold per 16 bits,
the snapshot's hold enables per 16 bits), the correlator's reset copies were split per stage and
rail, and the ranker's stream decision reads registered flags (record
pnr-2026-12-22-release-1.1-closure, design review DR-44). The B crossing's read reset was not
copied, because its path to the empty compare is a chain of gates behind one flop with few loads,
which a copy does not shorten. The release run gave the results of the following table (record
release-1.1-2026-12-22), in MHz.

====== ======= ======= ======= ======= ======== =========================
Seed   clk_a   clk_b   clk_sys clk_bus qspi_sck Stage
====== ======= ======= ======= ======= ======== =========================
1      125.7   161.1   105.8   70.9    147.0    passes (committed seed)
2      125.1   153.4   96.5    71.2    160.4    passes
3      131.9   147.3   97.6    73.7    154.9    passes
4      134.1   143.0   106.9   70.1    149.8    passes
====== ======= ======= ======= ======= ======== =========================

Every clock meets its target on all four seeds, and hold, the crossing check, the I/O budgets, the
floorplan check and the endpoint check pass on all four. ``clk_a`` has 4.7, 4.3, 9.9 and 11.8%
margin, so seeds 1 and 2 stay short of the 5% aimed at, and ``clk_sys`` has 7.2 to 18.8%. The
worst ``clk_a`` endpoints of seeds 1 and 2 are a snippet writer's copy address, which reaches the
address pins of its lane's EBRs over 7.36 ns of routing with no logic, and the window unit's owner
search, a path of eight cells.

The changes of the following table were made next (record pnr-2026-12-22-clk-a-third). Only the
store write moves, one cycle later (section 7.2), and records leave the window unit in the same
cycle as before (section 5.1).

======================================== ===================================================
Path                                     Change
======================================== ===================================================
snippet copy address to the store EBRs   a write stage per lane (flag, address and data),
                                         placed in the lane's EBR columns (section 7.5)
window unit owner search                 candidates registered in the near stage
window close to the entry enables        detection outcomes and the first half of the end
                                         test registered a stage early
window entry enables                     a copy of the stamp flag per stream
FIFO read-side empty compare             one compare per next pointer, which the clear and
                                         the read only select
correlator slice output clears           a reset copy of each correlator for its slices
======================================== ===================================================

The last of the three runs of that record gave the results of the following table, in MHz.

====== ======= ======= ======= ======= ======== =========================
Seed   clk_a   clk_b   clk_sys clk_bus qspi_sck Stage
====== ======= ======= ======= ======= ======== =========================
1      122.4   140.2   106.9   76.0    153.4    passes (committed seed)
2      139.7   153.8   100.5   76.7    165.4    passes
3      128.1   156.2   91.4    74.4    152.5    passes
4      139.2   140.3   113.1   73.8    146.6    passes
====== ======= ======= ======= ======= ======== =========================

Every clock meets its target on all four seeds, and hold, the crossing check, the I/O budgets, the
floorplan check and the endpoint check pass on all four. ``clk_a`` has 2.0, 16.4, 6.8 and 16.0%
margin and ``clk_sys`` 18.8, 11.7, 1.6 and 25.6%, so the 5% aimed at is met on seeds 2 and 4
only. None of the changed paths is the worst of any seed. Seed 1 ends on the window unit's
``queue_room`` to the drop counter of stream A (8.17 ns, 6.77 ns of route), and ``clk_sys`` of
seed 3 on the ranker's value load from ``ret_lost_b`` (10.94 ns), which no change touched. The
seeds of this netlist spread by 14% in ``clk_a``.

Release 1.2 adds the CFO path from Mu (section 4.4, about 4,500 LUT4, 5,900 flip-flops and 10
DP16KD more), the calibration result block (section 8.4) and the start-up's pause rule (section
9.4) to that netlist. Its release run gave the results of the following table (record
release-1.2-2026-12-22), in MHz.

====== ======= ======= ======= ======= ======== =========================
Seed   clk_a   clk_b   clk_sys clk_bus qspi_sck Stage
====== ======= ======= ======= ======= ======== =========================
1      126.6   154.5   110.4   75.1    150.2    passes (committed seed)
2      126.4   161.0   109.6   73.2    143.7    passes
3      121.4   155.5   109.2   73.4    140.9    passes
4      129.6   154.2   107.2   75.2    134.8    passes
====== ======= ======= ======= ======= ======== =========================

Every clock meets its target on all four seeds, and hold, the crossing check (C1 to C18), the I/O
budgets, the floorplan check and the endpoint check pass on all four. ``clk_a`` has 5.5, 5.3, 1.2
and 8.0% margin, so seed 3 stays short of the 5% aimed at, and ``clk_sys`` has 19.1 to 22.6%.
The worst ``clk_a`` endpoint of seed 3 is the copy of the ``clk_a`` reset for stream A's front
end, which reaches its flop over 8.24 ns of routing with no logic, and those of seeds 1 and 2 are
a route of the detector's lane pick (7.90 ns) and the front end's reset copy to its half-band
registers (7.91 ns). Across the netlists of the records pnr-2026-12-22-clk-a-third and
release-1.2-2026-12-22 the seed at the bottom changed each time, so the 5% is a property of a
seed as much as of the netlist.

With the DC removal of section 4.4 the front end grows by 142 LUT4 and 108 flip-flops per stream
out of context, and the image gives ``clk_a`` 122.0, 137.3, 127.0 and 120.8 MHz on seeds 1 to 4
(1.7, 14.4, 5.8 and 0.6%) and ``clk_sys`` 98.3 to 117.9 MHz, with every check passing (record
model-dcround-2026-12-23). Seeds 1 and 4 now stay short of the 5%, and the bottom seed moved again.

Release 1.4 registers the sweep-start edge and holds a sweep start behind the frame start that
completes a sweep (section 5.3). Its release run gave the results of the following table (record
release-1.4-2026-12-24), in MHz.

====== ======= ======= ======= ======= ======== ==========================================
Seed   clk_a   clk_b   clk_sys clk_bus qspi_sck Stage
====== ======= ======= ======= ======= ======== ==========================================
1      107.3   186.5   101.2   62.0    157.4    stopped by the time-out, placer's estimate
2      138.5   146.7   105.1   74.3    156.8    passes (committed seed)
3      122.3   146.0   90.8    73.4    150.8    passes
4      127.6   144.8   98.3    73.5    151.1    passes
====== ======= ======= ======= ======= ======== ==========================================

Seeds 2, 3 and 4 pass every check of ``make pnr``, hold included. Seed 1's placement left
``clk_a`` at an estimated 107.3 MHz, and router2's timing-driven rip-up did not converge on it
within the 45-minute time-out, so the committed seed is seed 2. ``clk_a`` has 15.4, 1.9 and 6.3%
margin and ``clk_sys`` 16.8, 0.9 and 9.2% on seeds 2 to 4. The worst ``clk_sys`` path of seed 3
runs from the scheduler's window count to a window's age (11.02 ns, 7 logic levels), and that of
seed 4 from the window count to the metric table's waiting flag (10.17 ns), both through the
window-open decision, which now also decides whether a sweep start waits.

Synthesis merges registers of equal function, and keep on their processes does not stop it in
every case. Equal bits of one register in a kept process can be reduced to one flop, and a copy
without keep can be merged into a kept one. ``make synth`` therefore counts the distinct flops behind every group of
copies listed in ``scripts/register_copies.txt`` (``scripts/check_copies.py``), and the netlist
goes to packing and placement only if every group has its count and no flop stands for two
groups.

The quad-SPI target is kept in a region beside bank 4 (columns 96 to 124, rows 78 to 94) for the
IO setup budget of section 10.9.3. HeAP places the region's 405 cells, but leaves a few cells of
the clk_bus side of the readout FIFO and of the command decode, which synthesis merges with the
register bus across the boundary, outside the region (1 to 5 of the 405 cells, at most four tiles
out, on the seeds of record release-1.0-2026-12-22). ``scripts/check_floorplan.py`` fails the
stage if a logic cell on a quad-SPI pin path lies more than two tiles outside the region
(section 10.10.1).

10.10.1 Quad-SPI region allowance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The region exists for the paths from IO[3:0] through the command and address decode to the SCK
registers. Their delay is the term "pin to register, worst path, maximum" of the IO setup margin
(section 10.9.3). nextpnr does not time a path that starts at a pin, but ``scripts/io_budget.py``
follows every net and cell arc of the routed SDF from each input pin to every register input that
it reaches, fails on a cell input with neither a delay arc nor a timing check, and requires the
worst pin path of nextpnr's report to be one of the traced paths with the same delay. A cell on a
pin path is therefore timed with its routed delays wherever it is placed, and the allowance of
the region check only limits how far a cell may lie from the region. A cell d tiles outside the
region, with its driver and its load inside, adds up to 2d tiles of routing to a path through it,
where d counts the columns and the rows that lie between the cell and the region.
The allowance is the largest d whose routing fits in the smallest IO setup margin of the routed
seeds, from the figures of the following table.

============================================ ========== =============================================
Figure                                       Value      Source
============================================ ========== =============================================
smallest IO setup margin                     0.672 ns   seed 2 of record pnr-2026-12-22-140-slots
routing delay of one tile, up to five tiles  0.152 ns   nextpnr-ecp5 routing delay estimate for speed
                                                        grade 8, two steps of 76 ps per tile
routing of 2d tiles at the allowance         0.608 ns   derived, 2 x 2 x 0.152
allowance outside the region                 2 tiles    derived, floor(0.672 / (2 x 0.152))
============================================ ========== =============================================

The estimate is above the routed delays. In the speed grade 8 timing database of Project Trellis,
a span-2 wire continued by another takes 0.157 to 0.195 ns for two tiles (0.079 to 0.097 ns per
tile). The allowance was 3 tiles while the smallest margin was release 1.0's 1.099 ns (seed 3 of
record release-1.0-2026-12-22), and the 140-slot image brought it down to 0.672 ns. On seed 4 of
record release-1.0-2026-12-22 the farthest cell of ``u_qspi`` lay four tiles outside the region.
That run did not record whether the cell was on a pin path.

The check holds exactly the cells on the pin paths, because the allowance protects only them.
``scripts/check_floorplan.py`` takes the I/O cells of CS_n and IO[3:0] from the constraint file
and the nextpnr log, as ``scripts/io_budget.py`` does, and traces the routed SDF from each of them
to the inputs of the registers clocked by SCK. Every LUT, flop and distributed RAM cell on a path
that ends at one of those inputs is held to the allowance, whatever its hierarchy, so the LUTs
named after ``qspi_io_in`` are held with the cells of ``u_qspi``. The CS_n paths are held to the
same allowance, although their margins in section 10.9.7 are several times the IO setup margin.
I/O cells with their registers, and global buffers, are not held, because their sites are fixed.
The SDF escapes ``$``, ``[``, ``]``, ``:`` and ``\`` in a cell name with a backslash, which the
check removes before it looks the cell up in the placement dump.

The other cells of ``u_qspi`` lie on paths between registers, which nextpnr times on their own
clocks (``qspi_sck`` and ``clk_bus``) against the targets of section 10.10. The check reports how
many of them there are, how many lie outside the region and the farthest one's distance, but does
not fail on them. The check fails on a missing file, an unparsed line of the placement dump or the
SDF, a pin or I/O cell that the constraint file or the log does not give, a pin path that the
trace cannot follow or that reaches no SCK register, a trace with no cell on it, and a traced cell
that is missing from the placement dump.

The region constraint of ``scripts/floorplan.py`` is applied before placement and binds only the
cells under ``u_qspi``. A pin-path LUT named after a top-level net is kept near the region only by
its connections.

11 Changes Against the Architecture Plan
========================================

The design differs from the architecture plan, *Sweep Detector Image Architecture*, in the following
points, each for the reason given.

- The frame is 129 differentially encoded chips (Ga64 then Gb64) at 240 Mchip/s, two samples per
  chip, and the product is taken at a lag of two samples. At one sample per chip the product's
  wanted part depends on the sampling phase and falls to about 0.27 of the signal power at half a
  chip, so the reported SNR and the ranking would depend on the phase.
- Detection tests \|M\|^2 >= rho x 128 x P. Both sides scale with the fourth power of the input
  level, and \|M\|^2 <= 128 x P always holds. The plan's \|M\|^2 >= rho x P^2 compares quantities
  that scale with the fourth and eighth power, so it passes every weak frame and rejects strong
  ones.
- The noise is measured on the filter output, with two more fraction bits, in a 128-sample gap
  before the frame, which lies after the previous frame at 1 us spacing, and its log is averaged
  over the sweep (*Sweep Detector Data Formats and Arithmetic*, sections 3.6 and 3.6.1). The plan's
  alternative, the frame energy less the peak's signal energy, was measured. The signal's own
  spread from chip to chip sets that difference above about 5 dB, and it reads 2.8 to 5.5 dB low
  at 10 dB and 26 to 30 dB low at 35 dB (section 4.1).
- A detection whose noise window holds cycles without data, or samples from before the ``clk_a``
  reset, reports SNR code 0 and ranks below every measured SNR (section 4.3). The plan took a
  noise of zero for it, which gave the highest SNR of the sweep.
- Both streams share one sample index in ``clk_a``, and a stream without valid data presents zero
  samples while the index advances. The receive path then never stalls, windows close on time
  when a stream has no data, and the model compares the RTL sample for sample.
- Windows of a stopped ``clk_a`` are closed as soon as the stop is seen, and windows of a
  stopped clock B close on time in ``clk_a``, instead of by a timeout of one frame period plus the
  latency. A fixed timeout late enough for every legal record ends the push after the 1 us limit,
  so the timeout of 125 cycles is only a backstop.
- Stream B is not marked live by the clock monitor for the scheduler. Its windows always give a
  record on ``clk_a``, so the scheduler always waits for both streams.
- Buffers also swap when the host releases its buffer while a completed sweep waits and no newer
  sweep has started, so the last sweep of a burst becomes readable.
- The QSPI write holding registers and write toggle are kept out of the CS_n reset, and
  ``clk_bus`` finishes a write before it takes the next command, so the rise of CS_n cannot erase
  the last write.
- One ownership state for tables and snippets is kept in ``clk_sys`` and is not reset by stream
  resets, and the buffer number reaches ``clk_a`` in every window message, so a loss of clock A
  cannot clear the host's ownership while it reads.
- The snippet writers report to the ownership state by one idle level instead of one report per
  window. Copies run in record order and the level falls with the record, so the level seen after
  the sweep's last record is ranked stands for every window's report (section 7.3), and no report
  queue has to cross into ``clk_sys``.
- An ECC_INJECT register plants one or two bit errors in the next metric table word of a chosen
  index, so the ECC and its counters can be tested in the image itself.
- The clock monitor counts the forwarded clock ahead of ECLKSYNCB, not ``clk_a``. Counting
  ``clk_a``, the start-up's own stop raised a loss, which with the frequency window held the domain
  for about 4.8 us, and once that stop was ignored a radio stop in progress at the edge clock's
  restart could pass unseen (section 9.4). The monitor checks ``clk_a`` only after the release,
  for an edge clock or divider that fails to start again.
- The board reset and the PLL lock meet only at the power-on synchronizer of ``clk_sys``, and every
  other reset synchronizer is driven by a request flop of its own in ``clk_sys``. The plan's
  combined reset term was a LUT that nothing placed, and its route into the ``clk_b`` synchronizer
  missed the one-period bound of row C7.
- The readout FIFO is 16 words of LUT RAM instead of EBRs, and it has no pair reset, because SCK
  stops between transfers (section 3.4).

12 Protocol Models
==================

12.1 Models
-----------

Buffer ownership, the window, message and record pipeline, the ranker's two shadow orders and the
scheduler's guard after a ``clk_a`` release are checked with four Murphi models, run by
``make model`` outside CI (rumur, generated C compiled with -O2 -mcx16, five minutes at most per
run). ``formal/ownership.m`` models the messages: sweeps, windows and snippet writes in
``clk_a``, records, retirement and ranking in ``clk_sys``, the ownership state and the host's
holds and releases, with one reset of each of ``clk_a`` and ``clk_sys``, two slots and three
sweeps, and a message that a state does not expect is an error. ``formal/pipeline.m`` models the
registers of the scheduler queue, the toggle handshake, the window unit and the record FIFO edge
by edge, in any order of the two clocks, with ghost frame numbers on messages and records.

The ownership model checks that no write reaches the buffer the host holds, that the host buffer
never moves while the host holds it, that a running sweep writes only the write buffer, that every
hand-over is published once the design has settled, and that the newest completed sweep is
readable after a release. The pipeline model checks that every message opens its window on its own
frame's stamp, that every record is booked to the window of its own frame, and that every window
retires and the pipeline drains. Both run with rumur's deadlock detection.

``formal/shadows.m`` models one ``clk_sys`` edge per rule, with the registers of the ranker, the
scheduler's retirement, rank write-back and table port, the beam-select port and the ownership
state. The radio, the window queue and the host choose their inputs at every edge, so retirements
may follow each other as closely as the retirement allows. It runs with four sweeps of 1, 2 or 6
slots, six cells, one key value and one beam rank, so that rank 1 already waits for slot writes. A
second run checks key order with two key values, four cells, three sweeps and two-word slot
writes, because six cells with two key values run past five minutes. It checks that the newest
order reaches the ranker output first (no entry of an older order leaves it while the newest has
entries left), that no entry of an overwritten order is written back or reaches the beam-select
port after an entry of a newer sweep of the same buffer, that a copy drops only an order whose
sweep was overwritten, that every order not overwritten is written back in full with consecutive
ranks in key order, that no write reaches the buffer the host holds, that a published buffer holds
only its own sweep's ranked entries, and that every hand-over is published. Covers make the run fail
unless a copy drops an order, a copy finds an order of the other buffer, a copy waits for both
shadows, the output stage fills and a waiting sweep is handed over.

``formal/guard.m`` models time in steps of 1/360 us, with ``clk_sys`` edges every four steps and
``clk_a`` edges every three at any of the three phases, one release of the ``clk_a`` domain and one
frame start at any step from 100 ns before to 178 ns after the release request. It has the request,
guard count and ``ready_a`` of ``reset_ctrl``, the ``clk_a`` reset synchronizer, the receive core's
reset copy, the window unit's stamp and the scheduler's frame-start edge. A first synchronizer flop
whose input moved takes it at that edge or at the next. It checks that every window the scheduler
takes as up is stamped, that every frame start from 25 ns after the request is stamped, and that
every window taken as up belongs to a frame start at least 77.8 ns after the request.

The ownership model keeps the snippet report per window (a window's report is set when its snippet
is written, when it ends without one, and when a ``clk_a`` reset clears it), and the hand-over waits
until every window of its sweep is reported. The RTL gives the same report as one level, the
writers' ``idle`` seen in ``clk_sys`` after the sweep's last record has been ranked. Section 7.3
shows why that level is high only when every window of the sweep would be reported, so the model's
rule holds for the RTL. The level, the copy queue and its order are checked in the snippet store's
unit testbench (``tests/unit/snippet``), with the cases of MC-4 (a copy still writing after the level
has risen) and MC-5 (a ``clk_a`` reset that clears the last slot's copy).

The models leave out the following, and the RTL relies on other checks for them:

- sample time and the clock ratio. A detection belongs to the window of its frame, and frames are
  held apart only by the next frame start waiting for the previous message.
- the backstop timeout's value. It fires only when no record of the window can come any more,
  which section 5.2 derives.
- the two streams and two snippet stores (folded into one in the ownership model), the snippet
  report as one level (section 7.3), the window queue depth and sweep tags (sweep numbers instead),
  slot counts other than two, ECC and the host port's own resets.
- in the pipeline model, synchronizers one flop deep, queues and FIFO two deep, two tags, record
  data, counters, the table, ranker and beam-select, and a retirement that is busy one cycle.
- both domain resets in one pipeline run, which takes more than five minutes. The pipeline is
  run once with a ``clk_a`` reset and once with a ``clk_sys`` reset, the second with no
  detections on stream B.
- in the shadow model, window records, timeouts and ``clk_a``, aborted sweeps and the clear of the
  cell array, resets, ECC, the snippet stores, the table's write stage, the release level's
  synchronizer and guard, and cell groups. The sizes are those given above.
- in the guard model, the clocks' frequency error, the window message and records, a second hold,
  a stopped clock A and a reset of ``clk_sys``. The record FIFO is taken as drained while the domain
  is down.

12.2 Results
------------

The runs of ``make model`` are given in the following table, from a run on the models of commit
859e964 (record model-protocol-2026-12-22). A planted run must report its violation, and
``shadows_rtl``, which keeps the publish rule from before MC-11, must report MC-11 (section 12.3).
In that run ``shadows_rtl`` was the rule of the RTL and ``shadows`` the rule adopted since.

======================== ================================================ ============ ====== ====================
Run                      Configuration                                    States       Time   Result
======================== ================================================ ============ ====== ====================
ownership                rules of section 6.4 with the snippet store      1,178,600    14 s   no error
ownership_built          the RTL before the snippet store, snippets done  1,029,412    12 s   no error
pipeline_a               two frames, one sweep, one clk_a reset           1,094,314    47 s   no error
pipeline_sys             two frames, one clk_sys reset, B not detecting   360,369      15 s   no error
planted_ownership        hand-over keeps the write buffer                 2,844        1 s    violation reported
planted_pipeline         receiver stops copying the toggle while blocked  103,169      1 s    violation reported
shadows_rtl              the publish before MC-11                         29,757       0 s    MC-11 reported
shadows                  publish held for the slot writes                 238,612      3 s    no error
shadows_keys             as shadows, two key values, four cells           2,966,536    32 s   no error
guard                    ``UP_GUARD`` of 12 cycles                        39,888       0 s    no error
planted_shadows_drop     a copy never drops an order                      19,211       0 s    violation reported
planted_shadows_newest   the older order streams on after a copy          18,858       1 s    violation reported
planted_guard            ``UP_GUARD`` of 1 cycle, the rule before DR-43   5,468        0 s    violation reported
======================== ================================================ ============ ====== ====================

12.3 Counterexamples and the rules that fixed them
--------------------------------------------------

Each earlier rule, from the RTL before the models or from this specification as first written,
is kept in the models behind a switch, and ``make model-rtl`` checks that each of them still fails
with its violation. The counterexamples are given in the following table, and the design review
lists each of them with the test that covers it.

====== ======================== ============================================ ===================================== ===================================
ID     Run                      Earlier rule                                 Violation                             Rule adopted
====== ======================== ============================================ ===================================== ===================================
MC-1   rtl_owner_reset          a clk_sys reset clears the ownership state   host buffer moved while held          ownership cleared at power-on only
MC-2   rtl_no_release_swap      hand-over only at a sweep's completion       newest completed sweep not readable   hand-over also at the release of a
                                                                             after release                         waiting sweep
MC-3   rtl_pulse_publish        publish on the rank write-back's end pulse   hand-over never published             ranked flag latched per sweep
MC-4   rtl_no_snippet_report    publish ignores the snippet writes           write into the buffer the host holds  publish after every window's
                                                                                                                   snippet report
MC-5   spec_last_slot_report    one snippet report at the sweep's last slot  hand-over never published             a report per window, and a clk_a
                                                                                                                   reset reports the windows it clears
MC-6   spec_keep_handover       a clk_sys reset keeps a hand-over            hand-over never published             a clk_sys reset cancels a hand-over
                                                                                                                   not yet published
MC-7   spec_release_toggle      the release is a toggle transfer             newest completed sweep not readable   the release is a level, ignored
                                                                             after release                         32 cycles after a publish
MC-8   rtl_stale_message        the oldest waiting message is always sent    window message opened on the stamp    send limit of 64 clk_sys cycles
                                                                             of another frame
MC-9   spec_drop_on_newer_start a message is dropped once the scheduler has  window message opened on the stamp    send limit of 64 clk_sys cycles
                                taken a newer frame start                    of another frame
MC-10  rtl_tag_restart          a clk_sys reset leaves the clk_a windows     record booked to the window of        the record FIFO's peer reset
                                                                             another frame                         flushes the window unit
MC-11  shadows_rtl              the publish waits for the rank write-back    published buffer holds an entry of    the publish also waits until no
                                and snippets_done only                       another sweep                         slot write is pending
====== ======================== ============================================ ===================================== ===================================

The writer had to decide the following. In MC-3 a completed sweep that waits for the release is
usually ranked before its hand-over starts, so a pulse at the end of the write-back is missed. In
MC-5 a ``clk_a`` reset can clear the window of the last slot, so its report never comes. In MC-6
the ranker's state is lost with the reset, so the hand-over's sweep is never ranked. In MC-7 a
toggle in flight is lost when ``clk_sys`` is reset, while a level is seen again after the release.
The level needs the guard, because it is still high from the previous release when the next
hand-over is published. In MC-9 the newer frame's stamp reaches ``clk_a`` two cycles after the pin,
before the scheduler has taken the same frame start in ``clk_sys``, so a drop on the newer frame
start comes too late. An age limit does not depend on that order. In MC-10 the scheduler restarts
its tags after a ``clk_sys`` reset, so a record of an old window carries a tag that a new window
uses. The 10 runs of ``make model-rtl`` took 45 s in all and reported every violation as expected
(record model-protocol-2026-12-22).

MC-11 was a rule of the RTL of release 1.1. The last slot of a sweep to retire writes its four words
while its key goes to the ranker, and the sweep's rank 0 takes the table port ahead of a slot write.
When a beam entry of another order takes the port in the first cycle of those writes, word 3 is one
cycle late, the sweep's own rank 0 reaches the port first, and a hand-over that is already running
is published one cycle before word 3 is written into the buffer that the host now holds. The
scheduler's unit testbench ``tb_publish_writes`` reproduces it on the RTL at 140 slots, with the
last records of three sweeps arriving within 30 cycles (frame starts 150 to 250 ns apart). A probe
in legal timing, with a 140-slot sweep, frame starts 1 us apart and two one-slot windows closed
together by ``a_down``, gave no late write in 984 cases, but legal timing was not shown to be free
of it. The host sees the publish several cycles later through ``clk_bus``, so a host read is not
expected to return the old word, but the host buffer is written while held. In the model, a publish
that also waits until no slot write is pending passes every check, and the metric table now takes
the slot writer's pending request as a further condition of the publish. This delays a publish only
while slot writes are pending, and it does not touch the beam-select path. ``tb_publish_writes``
passes on that RTL in all 496 cases.

The writer of the shadow model had to decide the following. An order is overwritten when a sweep
starts while it waits for the release, which is when the ownership state drops the waiting sweep.
The newest order is the one of the latest copy, so entries of an older order that leave the output
stage between the last insert and the copy are allowed. The model's order checks pass on the RTL,
with the entry in the write-back register at a copy written back and sent ahead of the newer
order. The guard model had to decide when the scheduler takes a window
as up. The RTL opens the window and expires it in the next cycle if ``a_down`` is then high, so a
window opened in the last cycle of the guard is taken as up.

The models first differed from sections 5.2 and 6.1 in two points, and both sections now follow
the RTL and the models. Section 5.2 gave 89 ns as the earliest frame start of a window taken as
up, counting four cycles from the pin edge to the open. When the synchronizer's first flop takes
the edge one cycle late it is 77.8 ns, still above the 25 ns after which every edge is stamped,
and the guard passes from 8 cycles on, against the 12 of the RTL. Section 6.1 said that a copy
that finds both shadows busy waits for the older one to finish. In the RTL the stream goes on
with the newer of the two, which empties first, and the copy then takes its shadow.

13 Open Items
=============

The following points are not met or not yet shown. Each is also in the design review.

- The clock A stop case has a derived worst-case margin of 15.8 ns and the early-frame case
  13.1 ns. The full-set scenarios stop_a_steps_full, stop_a_fine_full and early_steps_full step the
  point across the frame and measure at most 934.7 ns and 957.0 ns (record tb-margins-2026-12-21),
  so the derived figures stay the bound.
- Every clock meets its target on the committed seed 2 and on seeds 3 and 4 of release 1.4, and
  seed 1 did not route within the 45-minute time-out (section 10.10, record release-1.4-2026-12-24).
  Seed 3 keeps 1.9% in ``clk_a`` and 0.9% in ``clk_sys``, short of the 5% aimed at. The seeds of
  one netlist spread by up to 14%, and the seed at the bottom changes with every netlist.
- The per-frame SNR misses the 1 dB target for strong sectors next to weak ones (DR-2), with the
  RTL and the model equal bit for bit. Three methods were measured (section 4.1), and above 25 dB
  most of the residual is the floor of the 8-bit input (section 4.2).
- The LVCMOS18 buffers and the I/O register clock-to-out of the budgets of section 10.9 are taken
  from the Project Trellis ECP5 timing database at speed grade 8. The IDDRX2F window is the wider
  one of the *ECP5 and ECP5-5G High-Speed I/O Interface* technical note, not the database's. The
  spreads between pins, the global clock tree, the jitter terms, the DELAYF step and the board's
  load on the outputs stay allowances that neither source gives and that no copy of the *ECP5 and
  ECP5-5G Family Data Sheet* read so far confirms (section 10.9.1). The database was built from the
  vendor tool's timing model of the 45k device at the same speed grade. The stream
  acceptance keeps 0.010 ns over its drift allowance, so a DELAYF step below 24.2 ps or a larger
  drift makes it negative.
- The CFO accuracy bounds hold from input level 8 with the DC removal of section 4.4 (DR-54, RV-7),
  and the mean is not bounded at 0 and -3 dB (DR-34).
- A forwarded clock that stops during the power-on calibration, or during a requested one when
  no calibration has passed since power-on, restarts it from lane 0 at its return, so the stream
  resumes only after a whole calibration, up to 19.95 ms later, and not within the 10 us of the
  requirements. A requested calibration after a pass returns to that pass instead (section 9.5,
  DR-57, RV-9 to RV-12, scenarios host_calibrate_fallback_a, _b and _hold and
  host_calibrate_stop). For the restart the image relies on the radio not stopping its clock
  during training and on its training again from the clock's return when it does, both assumed
  figures of *Sweep Detector Interface*, section 2.2 (CR-3). No top-level scenario stops a clock
  during the power-on calibration.
- Each lane takes its own widest run, and the sweep of 1.52 bit periods can hold two eyes, so the
  alignment can see a lane one bit beyond its skew at the pins. The assumed pin skew is therefore
  limited to -7 to +6 bit periods, one bit narrower on each side than the 16 delay settings.
  Taking for lanes 1 to 15 the run nearest lane 0's tap is not built. The scenario
  cal_results_eyes has two eyes in one sweep and skews near both ends of the range, where a lane
  that takes the eye one bit away matches at delay 15 or 0 and passes (CR-1, DR-56).
- A stop of a forwarded clock shorter than 44.4 ns may pass unseen by the clock monitor and the
  pause rule of the start-up (section 9.4). The image relies on the radio not stopping its clock
  for less than that, an assumed figure of *Sweep Detector Interface*, section 2.3 (DR-52).
- The fabric clock check of section 9.1 is tested in the monitor's unit testbench only. No
  top-level scenario has an edge clock that fails to start again, because the simulation models of
  ECLKSYNCB and CLKDIVF always start (RV-5).
