=========================
Sweep Detector Interface
=========================

The image has four interfaces: two LVDS sample streams from the radio, the radio's sweep control
lines, the beam-select port back to the radio and the host's quad-SPI port. This document gives
what is seen at each of them, at the pins and in the host's address space, fully enough to
verify from. The sweep-detect format, the sample word, the records and the beam-select entry
timing are fixed in *Sweep Detector Data Formats and Arithmetic*, and the internal rules behind
the ports in *Sweep Detector Specification*. Figures marked assumed are the radio's or the host's
side and are to be confirmed against their datasheets.

1 Pins
======

Every port has its pin and I/O standard in the constraint file, from which the following table
is taken. The LVDS inputs use the on-die 100 ohm differential termination, and the board reset
and CS_n have pull-ups. Banks 6 and 3 run at 2.5 V, and banks 0, 1 and 4 at 1.8 V.

==================== ==== ===== ===== ===== ========= ==================================
Port                 Dir  Pin   N pin Bank  Standard  Function
==================== ==== ===== ===== ===== ========= ==================================
ref_clk              in   A2          0     LVCMOS18  30 MHz board reference, PLL input
lvds_a_clk           in   H2    H1    6     LVDS25    stream A forwarded clock, 240 MHz
lvds_a_data[0]       in   L2    M1    6     LVDS25    bit 0 of the sample word
lvds_a_data[1]       in   K1    L1    6     LVDS25    bit 1 of the sample word
lvds_a_data[2]       in   N1    N2    6     LVDS25    bit 2 of the sample word
lvds_a_data[3]       in   N3    M3    6     LVDS25    bit 3 of the sample word
lvds_a_data[4]       in   P4    P5    6     LVDS25    bit 4 of the sample word
lvds_a_data[5]       in   P6    N4    6     LVDS25    bit 5 of the sample word
lvds_a_data[6]       in   R4    T5    6     LVDS25    bit 6 of the sample word
lvds_a_data[7]       in   R6    T4    6     LVDS25    bit 7 of the sample word
lvds_a_data[8]       in   V4    U5    6     LVDS25    bit 8 of the sample word
lvds_a_data[9]       in   U6    U4    6     LVDS25    bit 9 of the sample word
lvds_a_data[10]      in   W4    V6    6     LVDS25    bit 10 of the sample word
lvds_a_data[11]      in   W5    W6    6     LVDS25    bit 11 of the sample word
lvds_a_data[12]      in   T3    U3    6     LVDS25    bit 12 of the sample word
lvds_a_data[13]      in   R3    P3    6     LVDS25    bit 13 of the sample word
lvds_a_data[14]      in   P2    P1    6     LVDS25    bit 14 of the sample word
lvds_a_data[15]      in   T2    R1    6     LVDS25    bit 15 of the sample word
lvds_b_clk           in   H25   H26   3     LVDS25    stream B forwarded clock, 240 MHz
lvds_b_data[0]       in   L25   M26   3     LVDS25    bit 0 of the sample word
lvds_b_data[1]       in   K26   L26   3     LVDS25    bit 1 of the sample word
lvds_b_data[2]       in   N26   N25   3     LVDS25    bit 2 of the sample word
lvds_b_data[3]       in   N24   M24   3     LVDS25    bit 3 of the sample word
lvds_b_data[4]       in   P23   P22   3     LVDS25    bit 4 of the sample word
lvds_b_data[5]       in   P21   N23   3     LVDS25    bit 5 of the sample word
lvds_b_data[6]       in   R23   T22   3     LVDS25    bit 6 of the sample word
lvds_b_data[7]       in   R21   T23   3     LVDS25    bit 7 of the sample word
lvds_b_data[8]       in   V23   U22   3     LVDS25    bit 8 of the sample word
lvds_b_data[9]       in   U21   U23   3     LVDS25    bit 9 of the sample word
lvds_b_data[10]      in   W23   V21   3     LVDS25    bit 10 of the sample word
lvds_b_data[11]      in   W22   W21   3     LVDS25    bit 11 of the sample word
lvds_b_data[12]      in   T24   U24   3     LVDS25    bit 12 of the sample word
lvds_b_data[13]      in   R24   P24   3     LVDS25    bit 13 of the sample word
lvds_b_data[14]      in   P25   P26   3     LVDS25    bit 14 of the sample word
lvds_b_data[15]      in   T25   R26   3     LVDS25    bit 15 of the sample word
radio_sweep_start    in   B4          0     LVCMOS18  sweep start
radio_frame_start    in   A4          0     LVCMOS18  frame start
radio_sector_id[0]   in   D5          0     LVCMOS18  sector ID bit 0
radio_sector_id[1]   in   C5          0     LVCMOS18  sector ID bit 1
radio_sector_id[2]   in   E6          0     LVCMOS18  sector ID bit 2
radio_sector_id[3]   in   D6          0     LVCMOS18  sector ID bit 3
radio_sector_id[4]   in   C6          0     LVCMOS18  sector ID bit 4
radio_sector_id[5]   in   B6          0     LVCMOS18  sector ID bit 5
radio_sector_id[6]   in   A5          0     LVCMOS18  sector ID bit 6
radio_sector_id[7]   in   A6          0     LVCMOS18  sector ID bit 7
bs_sector[0]         out  B13         1     LVCMOS18  beam sector bit 0
bs_sector[1]         out  B14         1     LVCMOS18  beam sector bit 1
bs_sector[2]         out  A14         1     LVCMOS18  beam sector bit 2
bs_sector[3]         out  A15         1     LVCMOS18  beam sector bit 3
bs_sector[4]         out  D16         1     LVCMOS18  beam sector bit 4
bs_sector[5]         out  E16         1     LVCMOS18  beam sector bit 5
bs_sector[6]         out  B16         1     LVCMOS18  beam sector bit 6
bs_sector[7]         out  C16         1     LVCMOS18  beam sector bit 7
bs_snr[0]            out  A16         1     LVCMOS18  beam SNR bit 0
bs_snr[1]            out  A17         1     LVCMOS18  beam SNR bit 1
bs_snr[2]            out  B17         1     LVCMOS18  beam SNR bit 2
bs_snr[3]            out  C17         1     LVCMOS18  beam SNR bit 3
bs_snr[4]            out  D17         1     LVCMOS18  beam SNR bit 4
bs_snr[5]            out  E17         1     LVCMOS18  beam SNR bit 5
bs_snr[6]            out  C18         1     LVCMOS18  beam SNR bit 6
bs_snr[7]            out  D18         1     LVCMOS18  beam SNR bit 7
bs_strobe            out  E19         1     LVCMOS18  beam-select strobe
qspi_sck             in   AA22        4     LVCMOS18  host SCK, 50 MHz
qspi_cs_n            in   AA23        4     LVCMOS18  host chip select, pull-up
qspi_io[0]           io   AB24        4     LVCMOS18  QSPI data 0
qspi_io[1]           io   AA24        4     LVCMOS18  QSPI data 1
qspi_io[2]           io   AB25        4     LVCMOS18  QSPI data 2
qspi_io[3]           io   AA25        4     LVCMOS18  QSPI data 3
host_irq             out  AE25        4     LVCMOS18  sweep ready interrupt
board_rst_n          in   AD25        4     LVCMOS18  board reset, pull-up
==================== ==== ===== ===== ===== ========= ==================================

The pin count is 68 for the two streams, 1 for the reference, 10 for radio control, 17 for the
beam-select port and 8 for the host and the board reset, 104 of the package's 259 user I/O.

2 Sample Streams
================

2.1 Format and lanes
--------------------

The frames on each stream follow *Sweep Detector Data Formats and Arithmetic*, section 1 (Golay
pair, frame, sample word and lanes). Data pair k carries bit k of the 16-bit sample word
{I[7:0], Q[7:0]}, so pairs 15 to 8 carry I and pairs 7 to 0 carry Q, one word per 2.083 ns bit
period. The stream's forwarded clock runs at 240 MHz with its edges on the bit transitions
(edge-aligned DDR, assumed). Stream A uses bank 6 and stream B bank 3, each with its clock on the
bank's PCLKT pin.

2.2 Training and calibration
----------------------------

During training every data pair carries the same PRBS-7 sequence s[n] = s[n-6] xor s[n-7]
(x^7 + x^6 + 1), in phase at the radio's pins, so each training word is 0x0000 or 0xFFFF. The
capture takes the lanes in turn. For each lane it steps the DELAYF through its 128 taps, checks for
``CAL_DWELL`` cycles at each tap that every bit follows the recurrence, and finds the widest run of
taps without an error. A tap at which the lane does not change during the dwell is also an error,
although a lane held at 0 follows the recurrence. A lane passes when that run is at least
``EYE_MIN_TAPS`` taps long (``rtl/sweep_pkg.sv``, 25 taps), so the shortest run that passes is 25
taps and a run of 24 fails. A later run replaces the best one only when it is longer, so of two or
more runs of the same widest length the one with the lowest best_start is kept. Every lane is set to
tap best_start + floor(L / 2) of its widest run of L taps, or to tap 0 when no tap was free of
errors. For a lane that passes this keeps at least 12 good taps on either side (*Sweep Detector
Specification*, section 10.9.2). After the sweep of all 16 lanes the capture delays each lane whose
eye passed by whole bits until it matches lane 0. The 16 delay settings correct offsets of -8 to +7
bits at the capture, counted positive for a lane later than lane 0. Calibration runs once after
power-on and again on a host request (CONTROL register), and the result is kept through every reset
other than power-on.

The sweep covers 127 x 25 ps = 3.175 ns, 1.52 bit periods, so two eyes one bit (83 taps) apart can
both lie inside it, and each lane takes its own widest run without regard to lane 0. The eye
chosen on a lane can therefore lie one bit before or after the one chosen on lane 0, which adds up
to one bit either way to the lane's skew at the pins before the alignment sees it. The alignment
keeps one bit in hand on each side for this, so the skew of a pair against pair 0 at the pins must
stay within -7 to +6 bit periods. Taking for lanes 1 to 15 the run nearest lane 0's tap would
remove the extra bit, but it is not built.

With ``CAL_DWELL`` at 1024, each tap takes 1,041 cycles of the stream clock (16 settling, 1,024
dwell, 1 to judge) and each DELAYF step 3 more. A lane's sweep and the move back to its tap take
at most 128 x 1,041 + 2 x 127 x 3 + 3 = 134,013 cycles, and the alignment of each of lanes 1 to 15
at most 16 x 1,041 + 3 = 16,659. With 10 cycles to load the DELAYFs and to finish, a calibration
takes at most 16 x 134,013 + 15 x 16,659 + 10 = 2,394,103 cycles, 19.95 ms at 120 MHz (counted
from the RTL). The radio must send the training pattern for at least 21 ms after the request or
the domain's release, which covers that count down to a stream clock of 115 MHz. The figures the
calibration relies on are given in the following table.

================================================ ===================== ==========
Figure                                           Value                 Source
================================================ ===================== ==========
bit period                                       2.083 ns              format
skew of any data pair against pair 0 at the pins -7 to +6 bit periods  assumed
forwarded clock to data at the pins              edges aligned         assumed
radio clock-to-data skew, rise against fall      0.200 ns max          assumed
radio data jitter against the forwarded clock    0.150 ns peak to peak assumed
radio clock-to-data drift after calibration      0.100 ns max each way assumed
training pattern after a request or a release    21 ms min             assumed
clock stop in training with no earlier pass      none                  assumed
training restarted after such a stop             at the clock's return assumed
================================================ ===================== ==========

The outcome of a calibration as the host sees it is given in the following table. STATUS bits 5
and 7 belong to stream A and bits 6 and 8 to stream B (section 4.6). The lane results are read in
the calibration result block (section 4.9).

============================================ =========== =========== ========================== ==========================
Outcome                                      calibrated  cal_error   Sample words of the stream Lane results
============================================ =========== =========== ========================== ==========================
calibration running                          0           0           none, the stream is zero   done 0
every lane passes and matches lane 0         1           0           valid                      eye_pass and aligned 1 in
                                                                                                every word
a lane's widest run below ``EYE_MIN_TAPS``   0           1           none, the stream is zero   eye_pass 0, align_done 0
                                                                                                and delay 7 for that lane
lane 0's widest run below ``EYE_MIN_TAPS``   0           1           none, the stream is zero   align_done and aligned 0
                                                                                                and delay 7 in every word
a lane matches lane 0 at no whole-bit delay  0           1           none, the stream is zero   align_done 1, aligned 0
                                                                                                and delay 7 for that lane
requested calibration cut short by a reset   1           0           valid, at the last passing the last passing result,
after an earlier pass                                                settings                   done 1 in every word
============================================ =========== =========== ========================== ==========================

cal_fallback (STATUS bit 16 for stream A, bit 17 for stream B) reads 1 in the last row and 0 in
every other. It is already 1 while the lanes return to the last passing calibration, when
calibrated still reads 0 (section 2.4).

A request clears calibrated, cal_error and cal_fallback of its stream at once, and the stream is
zero until the calibration ends. The host checks from STATUS that its request was taken (section 4.9). While
stream B calibrates its crossing carries no words, so STATUS bit 4 (live_b) reads 0 until stream B
is live again. A request while a calibration of the same stream runs starts it again from the
first lane, so the calibration then takes its whole time from the later request.

A run is judged at the end of that lane's sweep. A lane that fails does not stop the calibration.
Every lane is swept, and the alignment then runs if lane 0's eye passed. It tries each lane whose
eye passed at the delays 0 to 15 in turn, and a lane that matches at none of them is set back to
delay 7 and the alignment goes on with the next lane. A lane whose eye failed is not aligned and
keeps delay 7, and if lane 0's eye failed no lane is aligned. calibrated or cal_error is set only
when the calibration ends: calibrated when every lane's eye passed and every lane matched lane 0,
and cal_error otherwise. A stream that failed stays without samples, also through a reset of its
domain alone, until a new request passes, a new request is cut short and returns the lanes to an
earlier pass (section 2.4), or the next power-on. Every start of a calibration, a
restart included, loads setting 0 into all 16 DELAYFs and sets their direction for an increase
(*Sweep Detector Specification*, section 4), so a request needs no reset of the stream's domain
first.

A reset of the stream's domain during a calibration, by a SOFT_RESET hold or a clock loss, cuts it
short. When an earlier calibration of the stream has passed, the request is dropped and the lanes
return to that calibration (section 2.4). Otherwise, that is during the power-on calibration or
after every calibration since power-on has failed, the request is kept. The calibration then starts
again from the first lane once the domain is released, takes its whole time from then and needs the
training pattern for all of it. calibrated and cal_error read 0 meanwhile, and the stream's lane
results are cleared (section 4.9). calibration_holds holds each stream's domain during its power-on
calibration, and the capture's unit testbench cuts a power-on calibration and a request after a
failed power-on calibration short. The scenarios host_calibrate_hold and host_calibrate_stop cut a
requested calibration of each stream short with a 3 us hold and a 3 us clock stop after the
power-on pass, so the lanes return to that pass (section 2.4).

2.3 Clock stop
--------------

Either forwarded clock may stop while the radio retunes, and restart at any phase. The image detects
the stop, holds the stream's domain in reset, keeps its tables and resumes capture within 10 us of
the clock's return without a host reset and without a training pattern (*Sweep Detector
Specification*, sections 9 and 10.5). The resume is counted at 0.82 us for clock A and about 0.92 us
for clock B. The top-level testbench measures 811 to 833 ns for clock A (scenarios stop_a_last,
stop_a_latest, host_clock, release_frame_start) and 892 to 918 ns for clock B (stop_b_last,
dr5_phase) on the RTL of commit a26bc7e, and 1.81 us and 1.90 us after clock A and clock B come back
from 100 MHz and 140 MHz (host_clock). Samples are lost from the stop until the resume, and the
slots of frames in that time are completed with lost records (clock A) or miss records (clock B). A
frame found in the first samples after the resume, before its stream has had data for the whole
noise window ahead of the frame, gives a detect record with SNR code 0 (*Sweep Detector
Specification*, section 4.3).

A clock counts as lost while it is stopped, from 49 to 89 ns after its last edge (100 ns when a
synchronizer resolves late) until 55.6 to 100 ns after its first edge back, or while its last whole 1
us window counted other than 29 to 31 edges of the forwarded clock divided by 16. A forwarded clock
from 232 to 248 MHz never does that, and one below 224 MHz or from 256 to 720 MHz always does. A
clock also counts as lost when its stream's domain is running and the fabric clock stands still
although the forwarded clock runs, which an edge clock or divider that fails to start again would
cause. Each loss sets the stream's sticky loss flag (STATUS bit 9 or 10), increments its count in
CLOCK_LOSSES and sets IRQ_STATUS bit 1 or 2. CLOCK_EDGES shows the edge counts of the last window. A
clock that returns from a stop is taken back at once and judged by its first whole window, and a
clock that ran off its frequency is taken back after one whole good window.

Every stop of 44.4 ns or more is seen, whenever it comes, and counts as one loss. The stream's
domain is then released only through a whole capture start-up that begins after the clock's last
return. A stop that begins or ends during a start-up, or in the first 133 ns after its release,
sends the start-up back to its beginning, and the start-up runs again once the clock is back. This
holds also for a stop that is still in progress when the start-up restarts the edge clock, however
soon after the restart it returns, because the clock monitor counts the forwarded clock ahead of the
edge clock gate (*Sweep Detector Specification*, section 9.4). Capture then resumes within the
times above, counted from the last return. A stop shorter than 44.4 ns may pass unseen, and the
radio is assumed not to stop its clock for less than that (assumed figure).

RESTARTS counts for stream A every release of the ``clk_a`` domain after the first since power-on,
and for stream B every centring of its crossing after the first since the ``clk_a`` reset. Each such
centring follows a slip (SLIPS_B). A stop or reset of ``clk_b`` while the crossing is read is one
slip, so it adds one. The first centring after power-on or a ``clk_a`` reset counts nothing. A
start-up that a stop sends back before the release counts nothing. A release withdrawn in its first
133 ns may count once, when the domain had already left reset, and the release after the next
start-up counts again. CLOCK_LOSSES counts a second stop inside a start-up as a second loss when the
loss of the first had ended, 55.6 to 100 ns after its return, and such a stop adds at most one
restart.

A stop during a requested calibration of a stream that has passed a calibration before returns the
lanes to that calibration, and capture resumes within 4.7 us of the clock's return (section 2.4).
A stream whose clock stops during a calibration with no earlier pass, the power-on calibration or a
request after failures only, does not resume without training. Its calibration starts again after
the clock returns (section 2.2), and capture resumes only when that whole calibration has ended, up
to 19.95 ms after the return, not within 10 us. The radio is therefore assumed not to stop the
forwarded clock during such a calibration, and to start the training again at the clock's return
if it does (section 2.2). A SOFT_RESET hold of the stream combines with a clock stop as given in
section 4.7.

2.4 Requested calibration cut short
-----------------------------------

Each capture keeps a copy of its last passing calibration apart from the lane settings in use. The
copy holds every lane's DELAYF tap, whole-bit delay and eye fields (section 4.9). It is written
when a calibration ends with every lane passed and aligned, is left alone by a calibration that
fails or is cut short, and is cleared only at power-on. The power-on calibration therefore never
finds a copy, and a calibration that finds one was requested by the host.

When a reset of the stream's domain, by a clock loss or a SOFT_RESET hold, cuts short a calibration
while the copy holds a result, the calibration is dropped together with its request. At the
release of the domain the capture returns every lane to the copy. It loads setting 0 into all 16
DELAYFs, steps every lane up to its saved tap, all lanes together, and sets the whole-bit delays
from the copy. Because the return starts from the load, neither the taps that the calibration had
reached nor a DELAYF step cut by the stop can change the result. LOADN is high for 3 cycles before
the first MOVE pulse. The return takes 418 cycles of the stream clock from the release, whatever
the taps and ``CAL_DWELL``, and capture resumes 8 cycles after it. The stream needs no training pattern for this. The sequence and its time are given
in *Sweep Detector Specification*, sections 9.5 and 10.5.

The host sees the return as follows.

- STATUS bit 16 (cal_fallback_a) or 17 (cal_fallback_b) is set at the cut, and reads 1 once the
  stream's domain reads ready again. calibrated and cal_error read 0 while the lanes return, and
  calibrated is set at the end of the return, 3.48 us after the release at 120 MHz. STATUS shows it
  within 0.17 us of that end. Stream B's crossing carries no words during the return, so live_b
  (STATUS bit 4) reads 0 until stream B is live again.
- The calibration result words read 0 from the reset to the end of the return. Every word then holds
  the last passing result with done set, within 1.70 us of the end (*Sweep Detector Specification*,
  section 8.4), so 5.18 us after the release at 120 MHz and 5.43 us at 112 MHz.
- cal_fallback stays set through later resets of the domain and is cleared only by the next
  calibration request that reaches the capture, at the same time as calibrated and cal_error, or by
  power-on. The host does not repeat the request that was cut short. It requests a calibration
  again only when the radio sends the training pattern again, and follows the steps of section 4.9
  for it.

A calibration that fails leaves the copy as it was. A stream whose last calibration failed has
cal_error set and no samples, and a later request that a reset cuts short returns its lanes to the
last calibration that passed. The stream then carries samples again with calibrated and
cal_fallback set, and the result words show that older result.

The outcome of each event around a return is given in the following table.

============================================== ==========================================================
Event                                          Outcome
============================================== ==========================================================
reset of the domain during a requested         The request is dropped and the lanes return to the copy
calibration, with a passing result in the copy at the release. Capture resumes within 4.7 us of the
                                               clock's return. After a hold it resumes within 3.8 us
                                               of the write that lifts the hold at 120 MHz when the
                                               clock ran through the hold, and within about 4.4 us
                                               when the clock stopped and returned during the hold,
                                               because a whole start-up then runs first (4.33 us for
                                               stream A, about 4.44 us for stream B).
reset of the domain during a calibration, no   The request is kept, and the calibration starts again
passing result in the copy                     from lane 0 at the release and takes its whole time
                                               (section 2.2). cal_fallback stays 0.
reset after some DELAYF taps have moved        No difference. The return loads setting 0 before it
                                               steps, so only the copy sets the taps.
reset during the return, by a second stop or a The return starts again from the load at the next
hold                                           release and takes its whole 418 cycles from then.
                                               cal_fallback stays 1.
reset in the cycle the return ends             The return ends and its settings are kept, as for a
                                               reset outside a calibration.
reset after the return has ended               As for any reset outside a calibration. The lanes keep
                                               the settings of the copy, and capture resumes as in
                                               section 2.3.
calibration request during the return          The request wins. The return is dropped, calibrated,
                                               cal_error and cal_fallback read 0, and the calibration
                                               starts from lane 0. If a reset cuts it short, the lanes
                                               return to the same copy.
calibration request in the cycle the return    The request wins as above, and calibrated stays 0.
ends
``clk_sys`` or ``clk_bus`` reset during the    The return runs on, because neither reset reaches the
return                                         stream's domain. STATUS and the result words read as
                                               sections 4.6 and 4.9 give for those resets.
power-on during the return                     The copy is cleared, and the power-on calibration runs.
calibration that passes                        The copy takes its result in the cycle that calibrated
                                               rises, so a reset in that cycle keeps the new result.
============================================== ==========================================================

The scenarios host_calibrate_fallback_a and host_calibrate_fallback_b stop each clock during a
requested calibration, with a short ``CAL_DWELL``, and compare the sample words, records, DELAYF
settings and result words after the return with the model bit for bit.
host_calibrate_fallback_b also stops clock B during a return and requests a calibration during a
later one. host_calibrate_fallback_hold cuts the requests short with SOFT_RESET holds, one of them
with a stop of clock A inside it.

3 Radio Control and Beam-Select
===============================

3.1 Sweep control
-----------------

The radio drives sweep start, frame start and the 8-bit sector ID on 1.8 V LVCMOS, asynchronous to
every clock of the image. A sweep begins at a rising edge of sweep start, and each following rising
edge of frame start marks one frame and gives its sector ID. Both edges act 3 to 4 ``clk_sys``
cycles (33.3 to 44.4 ns) after they reach their synchronizers (*Sweep Detector Specification*,
section 5.3). A sweep start may follow the last frame start of the sweep before it by any time,
and that frame start still completes its sweep. A frame start synchronized in the same cycle as a
sweep start otherwise takes no slot (section 5), which the sweep start lead of *Sweep Detector Data
Formats and Arithmetic*, section 6, rules out for the first frame of a sweep. The timing figures are
the ones in that section. On the four routed seeds the image needs the
sector ID stable from 12.8 to 27.8 ns after the rising edge of frame start at its pins, inside the
assumed stable window of 10 ns before to 80 ns after it, with at least 21.8 ns to spare before and
51.2 ns after (*Sweep Detector Specification*, sections 10.9.6 and 10.9.7). The first chip of each
frame is assumed to reach the LVDS pins together with the rising edge of frame start.

A frame is booked to its slot when its timing offset lies from -48 to +56 samples, and a frame
outside that range gives a miss record for that stream and is counted as unassigned. A frame L
samples late at the pins (L negative when early) reads the offset L + q rounded to a whole sample,
where q is set by the phases of the frame start and of clock B and lies from -1.5 to +2.5 on stream
A and from -6.5 to +1.5 on stream B after a centring of its crossing (*Sweep Detector
Specification*, section 10.2). Stream B's q then falls by one sample for every 2.083 ns that clock B
moves later and rises by one for every 2.083 ns that it moves earlier (*Sweep Detector
Specification*, section 4.5). The whole of each range below meets the 1 us result limit (*Sweep
Detector Specification*, section 10.1). The ranges at the pins that the streams book, stream B's at
a centring, are given in the following table.

====== ======================================= =========================================
Stream Always booked when it arrives           Never booked when it arrives
====== ======================================= =========================================
A      less than 47 samples (97.9 ns) early    more than 51 samples (106.3 ns) early or
       and less than 54 (112.5 ns) late        more than 58 (120.8 ns) late
B      less than 42 samples (87.5 ns) early    more than 50 samples (104.2 ns) early or
       and less than 55 (114.6 ns) late        more than 63 (131.3 ns) late
====== ======================================= =========================================

A frame start outside a sweep, which includes every frame start after the one that filled the
slot count, takes no slot and is counted in FRAMES_EXTRA. Its frame is still stamped and searched
in ``clk_a``, so each stream that detects it counts it in DETECTIONS_A and UNASSIGNED_A or in
DETECTIONS_B and UNASSIGNED_B. It gives no record, no table entry, rank or snippet, and no
beam-select entry, and the sweep that it follows is ranked and pushed as if it had not come.

3.2 Beam-select
---------------

Once every slot of a sweep has its records, the image pushes min(8, slot count) entries, best
first. Each entry takes two 90 MHz cycles. In the first, bs_sector and bs_snr change to the entry
and bs_strobe is low, and in the second bs_strobe is high. The radio takes the entry on the rising
edge of bs_strobe. After the last entry bs_strobe stays low and the data lines hold their values.
An aborted sweep gives no push. An entry with bs_snr 0 is a slot without a measured SNR. A slot
detected without one comes after every slot with a measured SNR (*Sweep Detector Specification*,
section 4.3), and a slot missed or lost on both streams comes after every detected slot, so such
entries go out only when fewer than min(8, slot count) slots have a measured SNR. The eighth
strobe reaches the pin within 1 us of the last chip of the sweep's last frame, in the cases
derived in *Sweep Detector Specification*, section 10.1. The exception is a slot closed by the
backstop timeout because a record was lost while the ``clk_a`` domain was up, whose push ends
about 1.12 us after the last chip. That needs frame starts less than 1 us apart or a reset, so it
is an error case outside legal operation. The figures of the port are given in the following
table.

================================================ ===================== ==========
Figure                                           Value                 Source
================================================ ===================== ==========
entry period                                     22.2 ns               design
data stable before bs_strobe rises               11.1 ns less skew     design
data stable after bs_strobe rises                11.1 ns less skew     design
output skew between any two beam-select pins     2.0 ns max            budget
radio setup time to bs_strobe                    5 ns max              assumed
radio hold time after bs_strobe                  5 ns max              assumed
bs_snr step                                      0.25 dB, code 64 is   format
                                                 0 dB per sample
================================================ ===================== ==========

All three outputs come from registers placed in the I/O cells and clocked by ``clk_sys``, so the
skew is that of the clock tree, the I/O registers, the output buffers and the board. The routed
design places all 17 registers in their I/O cells. From the assumed device and board figures the
budget derives a skew of 2.0 ns and 4.111 ns of setup and of hold margin at the radio on each of
the four routed seeds (*Sweep Detector Specification*, section 10.9.5).

3.3 Sweep length and sector IDs
-------------------------------

A sweep has from 1 to 140 slots. Its slot count is taken from SLOT_COUNT at the sweep start, and
its frames take slots 0, 1, 2 and so on in the order of their frame starts. The sector ID is
stored with its slot as given, and the slot number, not the sector ID, names the table entry and
the snippets. What the radio and the host see for each length and for the special cases is given
in the following table. Scenario names are those of the top-level testbench.

=========================== ================================== ======================================== ====================
Case                        Beam-select port                   Host                                     Scenario
=========================== ================================== ======================================== ====================
1 frame (SLOT_COUNT 0 or 1) one entry, the slot's sector and   HOST_SWEEP slot count 1, entry 0 with    sweep_one_frame
                            SNR, within 1 us of its last chip  rank 0 and last set
128 frames                  eight entries, best first          slot count 128, entries 0 to 127 ranked  sweep_lengths_full
                                                               0 to 127
139 frames                  eight entries, best first          slot count 139, entries 0 to 138, entry  sweep_lengths_full
                                                               139 not written by this sweep
140 frames (reset value)    eight entries, best first          slot count 140, entries 0 to 139         sweep_lengths_full
141st frame start           none for it, the 140 slots are     FRAMES_EXTRA, UNASSIGNED_A and           sweep_lengths_full
                            pushed as without it               UNASSIGNED_B one higher, slot count 140,
                                                               entries 0 to 139 ranked 0 to 139 and no
                                                               entry for the frame
frame start outside a sweep none                               as for the 141st frame start             sweep_corners
SLOT_COUNT above 140        as for 140 frames                  slot count 140                           host_sweep_limits
repeated sector ID          each slot is an entry of its own,  two entries with the same sector field,  sweep_corners, sweep_one_frame
                            so the sector can be pushed twice  each ranked on its own
sector IDs out of order     the IDs as given, in rank order    entries in frame order, each with its    sweep_one_frame
                                                               own sector field, equal keys ranked in
                                                               slot order
=========================== ================================== ======================================== ====================

The order of equal keys is slot order (*Sweep Detector Data Formats and Arithmetic*, section 5),
never sector order. Entries above the sweep's slot count in the host buffer are not written by that
sweep and hold whatever an earlier sweep left in that buffer. sweep_lengths_full (full set) reads
FRAMES_EXTRA, UNASSIGNED_A and UNASSIGNED_B and the ranks of the sweep with the 141st frame start.
sweep_corners (ci set) checks that its frame starts outside a sweep give no record and leave the
records, table entries and bursts of the sweeps around them equal to the model, and reads no
counter.

4 Host Port
===========

The host reads the metric table, the snippets and the registers, and writes the registers, through
a quad-SPI target with a register bus behind it on ``clk_bus`` (*Sweep Detector Specification*,
section 8). host_irq tells the host that a sweep has been handed over or that an event of
IRQ_STATUS occurred.

4.1 Electrical and timing
-------------------------

The host is the quad-SPI controller and the image a target on SCK at up to 50 MHz, in SPI mode 0.
The target samples IO on the rising SCK edge, and the host drives IO after the falling edge. Read
data change after each rising SCK edge and are held until the next one, so the host samples each
nibble on the rising edge that follows its launch. SCK enters bank 4, which has no PCLK pin, so it
reaches its clock network through general routing, and that insertion delay is part of the output
budget below. CS_n high resets the target's SCK logic and releases IO[3:0] at once. The timing
figures are given in the following table.

================================================ ===================== ==========
Figure                                           Value                 Source
================================================ ===================== ==========
SCK frequency                                    50 MHz max            design
CS_n high time between transfers                 20 ns min             assumed
CS_n fall to first SCK rise                      10 ns min             assumed
last SCK rise to CS_n rise                       10 ns min             assumed
host IO output delay after SCK fall              3 ns max              assumed
host setup before SCK rise                       2 ns                  assumed
host hold after SCK rise                         1 ns                  assumed
board delay, each way                            1 ns max              assumed
target SCK rise to IO valid                      16 ns max             budget
target SCK rise to IO change                     2 ns min              budget
IO released after CS_n rise                      10 ns max             estimate
================================================ ===================== ==========

The output budget from the SCK pin to the IO pins is one SCK period less the host's setup and the
board delay each way, 20 - 2 - 1 - 1 = 16 ns, and the minimum of 2 ns covers the host's hold with 1
ns in hand. With the buffer and I/O register figures of the timing database and the assumed clock
tree and board load, the routed seeds leave 5.590 ns and 3.853 ns of margin (*Sweep Detector
Specification*, section 10.9.4). The four output bits and a release
bit per line are the output and tristate registers of the I/O cells of bank 4, clocked by SCK and
set to release by CS_n, so IO[3:0] change only just after a rising SCK edge or at the rise of CS_n.
The input and output budgets are derived in *Sweep Detector Specification*, section 10.9.

4.2 Commands
------------

Every transfer starts with a command byte on IO0, followed by a 24-bit byte address on IO[3:0],
most significant nibble first. The commands are given in the following table.

======= ========= ===============================================================================
Code    Command   Sequence after the command byte
======= ========= ===============================================================================
0xEB    read      address (6 SCK), 10 dummy SCK, ready byte (2 SCK), then data for as long as SCK
                  runs
0x38    write     address (6 SCK), one 32-bit data word (8 SCK), further SCK ignored
other   none      ignored until CS_n rises, IO[3:0] stay released
======= ========= ===============================================================================

The command byte is taken from IO0 alone, and IO1 to IO3 are ignored during it. A read needs
8 + 6 + 10 + 2 = 26 SCK before its first data nibble. The ready byte is 0xA5 when the first data
word is ready, and 0x00 when the register bus is in reset or the word is late. The data that follow
a ready byte of 0x00 are zero and are to be discarded, and the host repeats the read. If a later
word of a burst is not ready when its first nibble is due, that word and the rest of the transfer
read zero. This happens only when a ``clk_bus`` reset cuts the burst, which BUS_RESETS shows. The
target turns its drivers on at the rising SCK edge that ends the last dummy cycle, so the host must
have released IO[3:0] by then.

Addresses are word aligned. Address bits 1 and 0 are ignored, and a read continues with the next
word until CS_n rises, across region boundaries and from 0xFFFFFC to 0x000000. A word goes out as
its four bytes in address order, bits 7 to 0 first, and each byte as its high nibble first (IO3
carries bits 7 and 3). The data word of a write goes in the same order, so its first nibble is
bits 7 to 4 and its eighth bits 27 to 24. A write takes effect when its eighth data nibble is
sampled, and a write cut short by CS_n has no effect. A write outside the register range is
ignored. Reads have no side effects, except that table reads are counted by the ECC counters and
can set IRQ_STATUS bit 3 (section 4.4).

4.3 Address map
---------------

The registers, the metric table and both snippet stores lie in one contiguous range, so that a
whole sweep reads in one burst from address 0. The table and the stores show the host buffer
only. The image is built with ``SLOTS_MAX`` = 140, and the regions are given in the following
table.

======================== ============================ =======================
Region                   Size                         Address range
======================== ============================ =======================
registers                256 bytes                    0x000000 - 0x0000FF
metric table             32 bytes x 140               0x000100 - 0x00127F
snippets, stream A       384 bytes x 140              0x001280 - 0x00E47F
snippets, stream B       384 bytes x 140              0x00E480 - 0x01B67F
calibration results      4 bytes x 32                 0x01B680 - 0x01B6FF
unmapped, reads zero     to 0xFFFFFF                  from 0x01B700
======================== ============================ =======================

Slot k's table entry starts at 0x000100 + 32k, and its snippet at the stream's base + 384k. The
burst for a whole sweep is 112,256 bytes, and the calibration results that follow it are not part
of it. Images before ID 0x53570102 have no block and read zero at its addresses. The map always
spans 140 slots, whatever the slot count
of the sweep, so a sweep of n slots is read as the first n entries of the table and the first n
snippets of each stream, and the rest of each region holds older data. Release 1.0 was built with
128 slots, with the table at 0x000100 - 0x0010FF, the stream A snippets at 0x001100 - 0x00D0FF,
the stream B snippets at 0x00D100 - 0x0190FF and a 102,656-byte sweep.

4.4 Metric table entry
----------------------

An entry is four 64-bit words at entry offsets 0, 8, 16 and 24, each read as two 32-bit words, low
half first. The fields are given in the following table, as written by the sweep scheduler.

====== ======= ================ ==================================================================
Word   Bits    Field            Content
====== ======= ================ ==================================================================
0      7:0     sector           sector ID taken at the slot's frame start
0      15:8    slot             slot number
0      23:16   rank             position in the sweep's order from 0, 0xFF until ranked
0      31:24   snr              slot SNR code, the larger of the two streams' codes
0      33:32   kind_a           record kind of stream A (0 detect, 1 miss, 2 lost)
0      35:34   kind_b           record kind of stream B
0      37:36   tag              sweep tag
0      38      detected         either stream detected
0      39      b_expected       1, stream B is expected in every slot of this image
0      40      ranked           rank field valid
0      41      last             last slot of the sweep
0      63:42   reserved         zero
1      7:0     restart_a        restart count of stream A
1      15:8    snr_a            SNR code of stream A, 1 to 255 when measured, 0 for a miss, a
                                loss or a detection without gap noise
1      31:16   cfo_a            CFO code of stream A
1      47:32   offset_a         timing offset of stream A, signed samples
1      63:48   reserved         zero
2      63:0    (stream B)       as word 1, for stream B
3      31:0    peak_a           peak index of stream A (0 unless a detection)
3      63:32   peak_b           peak index of stream B
====== ======= ================ ==================================================================

The stamp is not stored. For a detection it equals peak - offset - T_NOM, modulo 2^32, because
the sample index wraps every 8.9 s and a frame's stamp and peak can lie on either side of the wrap.

Each 64-bit word is stored with 8 check bits of a SECDED code (*Sweep Detector Specification*,
section 6.3), and the host sees only the corrected data. A word with a single-bit error reads
corrected and increments ECC_CORRECTED. A word with a double-bit error reads as stored, increments
ECC_UNCORRECTABLE and sets IRQ_STATUS bit 3. Three or more flipped bits may read either way. The
stored word is never rewritten by a read, so every read of a damaged word counts again. The counts
are made per 64-bit word fetched from the table for a host read, once for both of its 32-bit
halves, and they include words that the read prefetched but the host did not take before CS_n rose.

4.5 Snippet layout
------------------

A slot's snippet is 192 samples of 16 bits in time order, 96 words. Sample j is at byte offset 2j,
Q[7:0] at the even byte and I[7:0] at the odd one, so word m holds sample 2m in bits 15 to 0 and
sample 2m + 1 in bits 31 to 16. Sample j is the sample with index 4q + j for
q = (p - 156) >> 2, taken modulo 2^30, where p is the slot's peak index in that stream's record,
so it covers samples p - 156 to p + 32, also when they straddle the wrap of the index. A slot whose
record in that stream is a miss or lost has no snippet, and its bytes are not defined. Nor are
those of a slot whose copy a ``clk_a`` or ``clk_sys`` reset cut short, or whose copy the snippet
writer cut and counted in SNIPPETS_CUT (section 4.6).

4.6 Registers
-------------

All registers are 32 bits wide. Counters are 16 bits in bits 15 to 0 and read zero above, except
the two 8-bit counts each of RESTARTS and CLOCK_LOSSES and the two 16-bit counts of SNIPPETS_CUT.
The counters kept in ``clk_a`` and in ``clk_bus`` saturate, and those kept in ``clk_sys`` wrap, as
do the 8-bit counts. A counter is
cleared by the reset of the domain that counts it, except that BUS_RESETS and the restart count of
stream A are cleared at power-on only and the restart count of stream B by the ``clk_a`` reset.
SOFT_RESET is cleared at power-on only, so that a ``clk_bus`` reset does not release a held domain.
The registers are given in the following table.

========= ================== ==== ======== =============================================================
Address   Name               Type Domain   Content
========= ================== ==== ======== =============================================================
0x000000  ID                 RO   clk_bus  0x53570104, see below
0x000004  STATUS             RO   several  status bits, see below
0x000008  CONTROL            WO   several  bit 0 release the host buffer (clk_bus), bit 1 calibrate
                                           stream A (clk_a), bit 2 calibrate stream B (clk_b), bit 3
                                           clear the loss flags (clk_sys), reads zero
0x00000C  SOFT_RESET         RW   power-on bit 0 hold clk_a, bit 1 hold clk_b, bit 2 hold clk_sys, bit 3
                                           pulse a clk_bus reset (reads 0)
0x000010  SLOT_COUNT         RW   clk_sys  slot count of the next sweep, bits 7 to 0, 0 counts as 1 and
                                           values above SLOTS_MAX as SLOTS_MAX, reset value 140
0x000014  HOST_SWEEP         RO   clk_sys  bits 1 to 0 tag of the sweep in the host buffer, bits 15 to 8
                                           its slot count, bits 31 to 16 hand-over count
0x000018  IRQ_STATUS         RW1C clk_bus  bit 0 publish, bit 1 loss of clock A, bit 2 loss of clock B,
                                           bit 3 uncorrectable ECC error on a host read, each set by its
                                           event and cleared by writing one, bit 0 also by a release
0x00001C  IRQ_MASK           RW   clk_bus  bit n enables IRQ_STATUS bit n onto host_irq, reset value 0x1
0x000020  SWEEPS_ABORTED     RO   clk_sys  sweep starts that aborted a sweep
0x000024  FRAMES_EXTRA       RO   clk_sys  frame starts outside a sweep, beyond the slot count, or
                                           synchronized in the same clk_sys cycle as a sweep start
                                           without completing the sweep in progress
0x000028  FRAMES_DROPPED     RO   clk_sys  frame starts with four windows already open
0x00002C  RECORDS_LOST       RO   clk_sys  records replaced by lost records at the backstop timeout or
                                           while clk_a is down (clock A lost, restarting or held)
0x000030  RECORDS_UNMATCHED  RO   clk_sys  records that matched no open window
0x000034  SWEEPS_OVERWRITTEN RO   clk_sys  completed sweeps that waited for a release, because the host
                                           held its buffer or a hand-over ran (section 4.8)
0x000038  DETECTIONS_A       RO   clk_a    detections of stream A
0x00003C  DETECTIONS_B       RO   clk_a    detections of stream B
0x000040  EXTRA_A            RO   clk_a    later detections in a window that already has one, stream A
0x000044  EXTRA_B            RO   clk_a    the same for stream B
0x000048  UNASSIGNED_A       RO   clk_a    detections outside every open window, stream A
0x00004C  UNASSIGNED_B       RO   clk_a    the same for stream B
0x000050  WINDOW_OVERFLOW_A  RO   clk_a    window messages with all windows of stream A open
0x000054  WINDOW_OVERFLOW_B  RO   clk_a    the same for stream B
0x000058  RECORD_DROP_A      RO   clk_a    records of stream A dropped at a full record FIFO
0x00005C  RECORD_DROP_B      RO   clk_a    the same for stream B
0x000060  UNSTAMPED          RO   clk_a    window messages without a new stamp
0x000064  RESTARTS           RO   clk_sys  bits 7 to 0 restarts of stream A, bits 15 to 8 of stream B,
                                           kept in clk_sys so that they read while clock A is stopped
0x000068  SLIPS_B            RO   clk_a    slips of the B crossing
0x00006C  ECC_CORRECTED      RO   clk_bus  table words with a single-bit error fetched for host reads
0x000070  ECC_UNCORRECTABLE  RO   clk_bus  table words with a double-bit error fetched for host reads
0x000074  WRITES_REFUSED     RO   clk_bus  register writes refused because their domain was not ready
0x000078  BUS_RESETS         RO   clk_sys  clk_bus resets since power-on
0x00007C  CLOCK_LOSSES       RO   clk_sys  bits 7 to 0 losses of clock A, bits 15 to 8 of clock B
0x000080  ECC_INJECT         RW   clk_sys  bits 6 to 0 first bit to flip (64 to 71 are check bits), bit 7
                                           its enable, bits 14 to 8 second bit, bit 15 its enable, bits 17
                                           to 16 word of the entry, bit 31 armed (read only)
0x000084  CLOCK_EDGES        RO   clk_sys  bits 7 to 0 edges of divided clock A in the last 1 us window,
                                           bits 15 to 8 the same for clock B
0x000088  SNIPPETS_CUT       RO   clk_a    bits 15 to 0 snippet copies cut by the writer of stream A,
                                           bits 31 to 16 the same for stream B
========= ================== ==== ======== =============================================================

Addresses from 0x00008C to 0x0000FF read zero and ignore writes. ID holds the image's signature
and release, encoded as in the following table. This release is 1.4, which reads 0x53570104.

======== ================= ==========================================
Bits     Field             Value
======== ================= ==========================================
31:16    signature         0x5357, the ASCII characters "SW"
15:8     major release     1
7:0      minor release     4
======== ================= ==========================================

A write to ECC_INJECT with bit 7
or bit 15 set arms it, and the next metric table word written whose word index equals bits 17 to 16
is stored with the chosen bits flipped, after which armed clears. A bit number above 71 flips
nothing, and the same number in both fields flips its bit once. A write with neither enable set
disarms a pending injection, and a new write with an enable set replaces it. Bits 17 to 0 read back
the value written. The rank
write-back rewrites word 0 of every slot, so an error planted in word 0 is overwritten when the
slot is ranked.

SNIPPETS_CUT counts the copies that each stream's snippet writer cut instead of writing them
(*Sweep Detector Specification*, section 7.2). A copy is cut when the first block of its snippet
is no longer or not yet in the sample history, or when the writer's queue of four copies is full.
The slot's snippet in that stream is then not defined, although its record is a detection. None of
this happens in legal operation, so a count other than zero means that some slots detected since the
last ``clk_a`` reset have no snippet in that stream.

The STATUS bits are given in the following table.

==== ================= =========================================================================
Bit  Name              Meaning
==== ================= =========================================================================
0    ready_sys         clk_sys out of reset, its write crossing open and its snapshot fresh
1    ready_a           clk_a out of reset, its write crossing open and its snapshot fresh
2    ready_b           clk_b out of reset and its write crossing open
3    live_a            clock A good
4    live_b            clock B good and stream B live in clk_a
5    calibrated_a      stream A calibrated
6    calibrated_b      stream B calibrated
7    cal_error_a       stream A calibration ended with a lane failed (section 2.2)
8    cal_error_b       the same for stream B
9    loss_a            clock A was lost since the flags were cleared or clk_sys reset (sticky)
10   loss_b            clock B was lost since the flags were cleared or clk_sys reset (sticky)
11   host_buffer       number of the host buffer
12   host_holds        the host holds the host buffer, from the start of a hand-over, before its
                       publish, until the host's release is taken in clk_sys or a clk_sys reset
                       cancels the hand-over
13   handover          a completed sweep is being handed over
14   sweep_active      a sweep is in progress
15   abort_flag        set by a sweep start that aborts a sweep, cleared when a later sweep
                       completes and by a clk_sys reset
16   cal_fallback_a    stream A's last requested calibration was cut short, and its lanes run
                       on, or are returning to, the last passing calibration (section 2.4)
17   cal_fallback_b    the same for stream B
==== ================= =========================================================================

Bits 0 to 2 are made in ``clk_bus``. Bits 3, 4 and 9 to 15 come from ``clk_sys``, bits 5, 7 and 16
from ``clk_a`` and bits 6, 8 and 17 from ``clk_b``, and each reads zero while its domain is not
ready. Bit 4 needs both ``clk_sys`` and ``clk_a`` ready. Bits 18 to 31 read zero.

The calibration bits are kept in the capture of their stream. Their reset values and the events
that set and clear them are given in the following table.

============== ===== ================================== ===============================================
Bits           Reset Set                                Cleared
============== ===== ================================== ===============================================
calibrated,    0     at the end of a calibration that   by a calibration request that reaches the
5 and 6              passes, or at the end of a return  capture, at power-on
                     to the copy
cal_error,     0     at the end of a calibration in     by a calibration request that reaches the
7 and 8              which a lane failed                capture, at power-on
cal_fallback,  0     when a reset of the domain cuts a  by a calibration request that reaches the
16 and 17            calibration short while the copy   capture, at power-on
                     holds a passing result
============== ===== ================================== ===============================================

A request clears the three bits of its stream in one cycle of the stream's clock. Stream A's bits
reach ``clk_bus`` in one snapshot. Stream B's bits pass two flops each, so a read in the
``clk_bus`` cycle in which they change may show one changed and another not. Such a read falls
within the 2 us wait of section 4.9 after a request. cal_fallback rises at the cut, at least 418
stream clock cycles before calibrated, so no read shows calibrated without cal_fallback after a
return.

host_irq is high while any bit of IRQ_STATUS is set whose bit in IRQ_MASK is set, and low while
``clk_bus`` is in reset. With the reset mask it is high from a publish until the host releases its
buffer or clears bit 0. A burst read from address 0 thus starts with ID and STATUS, which tell the
host whether the rest of the burst is valid. BUS_RESETS read before and after a burst shows
whether a ``clk_bus`` reset cut it.

The following rules hold at the edges of the domains:

- A register of ``clk_sys`` or ``clk_a`` reads zero until STATUS shows its domain ready, and so do
  STATUS bits 6 and 8 for ``clk_b``. A register of ``clk_sys`` or ``clk_a`` shows its source as it
  was at the last snapshot, a fraction of a microsecond earlier (estimate).
- A write to SLOT_COUNT or ECC_INJECT, or of CONTROL bit 3, while the write crossing into
  ``clk_sys`` is not open, and a write of CONTROL bit 1 or 2 while the crossing into ``clk_a`` or
  ``clk_b`` is not open, is not performed and increments WRITES_REFUSED. A crossing is not open
  while its domain is in reset and for a short time after the release (*Sweep Detector
  Specification*, section 3.4). The other parts of the same CONTROL write are performed, and the
  write counts once in WRITES_REFUSED however many of its parts are refused.
- IRQ_STATUS bits 1 and 2 are set when a new snapshot shows CLOCK_LOSSES changed. The first snapshot
  after a ``clk_sys`` or ``clk_bus`` reset only takes the reference, so a loss during either reset
  sets no bit, and a publish during a ``clk_bus`` reset sets no bit 0. CLOCK_LOSSES and the loss
  flags themselves are cleared by a ``clk_sys`` reset.
- A ``clk_bus`` reset clears IRQ_STATUS, IRQ_MASK (to 0x1), the ECC counts and WRITES_REFUSED,
  lowers the release level and drops a command that crosses during it. A release written before
  the reset and not yet taken in ``clk_sys`` is lost. After a ``clk_bus`` reset the host must
  therefore read HOST_SWEEP and STATUS bit 12 before it releases. A hand-over count that differs
  from the last one read means that a new sweep is in the host buffer, and bit 12 high means that
  the host still holds that buffer and must release it once it has read it.
- ECC_CORRECTED and ECC_UNCORRECTABLE count every table word fetched for a host read, prefetched
  words included (section 4.4).

4.7 Soft-reset holds
--------------------

SOFT_RESET bits 0, 1 and 2 hold ``clk_a``, ``clk_b`` and ``clk_sys`` in reset for as long as they
are set. Every write of SOFT_RESET loads all three bits, so a write that pulses the ``clk_bus``
reset with bits 2 to 0 at zero also lifts every hold. The register belongs to ``clk_bus``, and a
write to it is never refused. A hold of a stream domain acts through the stream's capture sequencer
in ``clk_sys``, the path of a clock loss (*Sweep Detector Specification*, section 3.1), so the
domain is released only when the hold is lifted and its clock is good. While a domain is held, its
STATUS ready bit and the bits that it owns read 0 (section 4.6). During a hold of ``clk_a`` bit 3
still shows clock A, and during a hold of either stream domain bit 4 reads 0, because stream B is
not live in ``clk_a``. A hold is not a clock loss, and CLOCK_LOSSES, the loss flags and IRQ_STATUS
do not change.

The delays from the SCK edge that samples the write's eighth data nibble to the domain's reset are
given in the following table, counted from the RTL at the nominal clock frequencies. The
SOFT_RESET register changes 4 to 5 ``clk_bus`` cycles after that edge, or one cycle later when the
rise of CS_n is seen in ``clk_bus`` in the same cycle as the write, and the paths of the table
start there. In the device a synchronizer that resolves late adds one cycle of its own clock. The
measured times are those of the top-level testbench on the RTL of commit c11fec0.

===================== ======================================= ============= ================== ===============
Case                  Path after the SOFT_RESET register      Bound         Measured           Scenario
===================== ======================================= ============= ================== ===============
hold set              3 ``clk_sys`` edges, then the reset     89 to 133 ns  97.8 ns            host_resets
                      asserts at once, also without a clock
clk_sys released      5 ``clk_sys`` edges                     111 to 156 ns 126.7 ns           host_resets
stream released       4 ``clk_sys`` edges, then 2 edges of    108 to 161 ns 115.3, 119.1 and   hold_at_resume,
                      the stream's clock                                    158.3 ns           host_resets
start-up after lift   55 more ``clk_sys`` cycles for the      719 to 772 ns 742.2 and 749.1 ns hold_at_resume
                      capture start-up
lifted during a stop  released by the clock's return          0.76 us after 718 ns after the   hold_at_resume
                      (section 2.3)                           the return    return (commit
                                                                            a26bc7e)
===================== ======================================= ============= ================== ===============

The stream release of the table applies when the stream's clock is good at the lift and no
start-up is due. The start-up is due when the stream's clock stopped and returned while the hold
was set, because the sequencer runs it only once the hold is lifted. A hold lifted while the clock
is still stopped leaves the release to the clock's return, as without a hold. hold_at_resume and
host_resets fail a stream domain whose reset does not follow the write within 0.2 us, and
hold_at_resume fails a release through the start-up outside 0.62 to 0.92 us after the end of the
write. startup_holds times a ``clk_sys`` hold and a ``clk_a`` hold with both clocks running
against the bounds of the table, from the SCK edge of the eighth data nibble, and fails a hold set
or lifted outside them.

A capture start-up runs after power-on and after a clock returns. A hold that arrives during it does
not stop it. The sequencer looks at the hold only at the end of the 32 settling cycles, and if the
hold is set then, the domain stays in reset. The release after the lift then takes the stream path
of the table, because the start-up has already restarted the divider. A hold lifted again before the
end of settling has no effect. A clock stop during the start-up sends it back to its beginning
(section 2.3), and a hold that is set at that time keeps it from starting again until the lift, so
the release after the lift then takes the start-up path of the table. A hold of ``clk_sys`` leaves
the start-up alone, because the sequencers are cleared by the power-on reset only. hold_at_resume
sets a hold in the settling cycles of a start-up for stream A and for stream B. startup_holds sets
holds of both streams in the first 24 cycles and lifts one of stream A again before the end of
settling. A hold also cuts short a calibration of its stream, which starts again from the first lane
at the release (section 2.2), as calibration_holds shows for both streams, or returns the lanes to
the last passing calibration when there is one (section 2.4).

While ``clk_a`` is held, both receive chains are stopped and the sweep scheduler sees the domain
down. Every window that is open when the hold takes effect, and every window that a frame start
opens during the hold, closes as soon as the record FIFO has drained, with a lost record for each
stream whose record has not arrived. RECORDS_LOST counts every lost record, so a slot whose frame
starts during the hold adds 2 to it. Frame starts still take slots, so the sweep completes and is
pushed as usual. A slot lost on both streams is ranked after every detected slot, and goes out with
bs_snr 0 when it is among the pushed entries. Such a slot does not wait for its frame, so a sweep
whose last frame starts during the hold is pushed before that frame's last chip reaches the pins.
hold_at_resume accepts lost records only in slots that a hold or a clock stop disturbs, checks the
table entries and bursts made from them, and shows the eighth strobe 254 ns before the last chip in
two sweeps that end under a hold. It reads RECORDS_LOST but does not check it. release_frame_start
checks that RECORDS_LOST rises by the lost records of the table entries written between two reads.
A hold of ``clk_b`` gives miss records for stream B instead, as a stopped clock B does, and adds
nothing to RECORDS_LOST.

The release of ``clk_a`` has the following effects at the registers and ports:

- The release counts as a restart of stream A in RESTARTS and in the restart field of later records.
  A hold that ends while clock A is stopped gives a single restart, at the clock's return. Like
  every ``clk_a`` reset, the hold clears the counters kept in ``clk_a`` and the restart count of
  stream B.
- Stream A carries samples again 8 ``clk_a`` cycles after the release, and stream B about 0.1 us
  after it (estimate), once its crossing has refilled. STATUS shows the domain ready once its
  crossings are open and its snapshot is fresh (section 4.6). hold_at_resume reads STATUS 3 us
  after the write.
- A frame whose slot closed during the hold is still detected when enough of it reaches the capture
  after the release. The detection finds no window and is counted in UNASSIGNED_A and
  UNASSIGNED_B. hold_at_resume reads one on each after its second hold but does not check them.
- The sweep scheduler takes ``clk_a`` as up 133 ns (12 ``clk_sys`` cycles) after the release
  request, 108 to 133 ns after the window unit leaves reset (*Sweep Detector Specification*, section
  5.2). A frame start that the scheduler sees before then takes its slot as during the hold, and the
  slot closes with two lost records at once. Its frame may still be stamped and detected, and its
  records then arrive for a retired window and are counted in RECORDS_UNMATCHED. Every later frame
  start is stamped and recorded as usual. The same applies to the release after a clock A return.
  release_frame_start places frame starts from 80 ns before to 150 ns after the release request of
  holds and clock A returns, and checks these rules, UNSTAMPED after every release and
  RECORDS_UNMATCHED.

4.8 Reading a sweep while the next ones run
-------------------------------------------

The host reads the host buffer while later sweeps write the other buffer, the write buffer. A
140-slot sweep takes at least 140 us and its readout 4.49 ms, so many sweeps can complete during
one read. They never reach the host buffer, and what the host sees is given in the following
table, for a host that holds sweep 1 and has not released it.

================================== ========================================================== ====================
Event while the host holds sweep 1 What the host and the radio see                            Scenario
================================== ========================================================== ====================
sweep 2 runs                       Every read of sweep 1 returns sweep 1's bytes. Sweep 2 is  host_handover_140_full
                                   ranked and pushed to the radio as usual.
sweep 2 completes                  Sweep 2 waits in the write buffer and is counted in        host_handover_140_full
                                   SWEEPS_OVERWRITTEN at its completion. No publish,
                                   HOST_SWEEP unchanged.
release with sweep 2 waiting       Sweep 2 is handed over and published: IRQ_STATUS bit 0,    host_handover, sweep_one_frame
                                   HOST_SWEEP with sweep 2's tag and slot count and the hand-
                                   over count one higher.
sweep 3 starts before release      Sweep 3 writes the write buffer over sweep 2, which is     host_handover_140_full
                                   never handed over. A release then hands over nothing until
                                   sweep 3 completes, which is published at once.
sweep 3 completes before release   Sweep 3 waits in place of sweep 2 and is counted in        sweep_one_frame
                                   SWEEPS_OVERWRITTEN too. The release hands over sweep 3.
================================== ========================================================== ====================

A sweep that completes while the sweep before it is still being handed over, with the host holding
no buffer, is treated in the same way. The hand-over ends with the host holding the handed-over
buffer, so the completed sweep waits in the write buffer and is counted in SWEEPS_OVERWRITTEN at
its completion. What the host sees in that case is given in the following table.

================================== ========================================================== =======================
Event after a release              What the host and the radio see                            Scenario
================================== ========================================================== =======================
sweep 1 completes                  The hand-over of sweep 1 starts. SWEEPS_OVERWRITTEN is     host_handover_140_full
                                   unchanged.
sweep 2 completes before the       Sweep 2 waits in the write buffer and is counted in        one_slot_after_140_full
publish of sweep 1                 SWEEPS_OVERWRITTEN. Sweep 1 is published as usual.
release of sweep 1                 Sweep 2 is handed over and published, with its tag and     one_slot_after_140_full
                                   slot count in HOST_SWEEP.
================================== ========================================================== =======================

4.9 Calibration results
-----------------------

Each capture keeps the result of its last calibration for every lane, and the host reads it as one
32-bit word per lane. The word of lane k (data pair k) of stream A is at 0x01B680 + 4k and that of
stream B at 0x01B6C0 + 4k. The block is read only, and a write to it is ignored like any write
outside the register range. The fields of a word are given in the following table.

====== =========== ==================================================================================
Bits   Field       Content
====== =========== ==================================================================================
6:0    tap         DELAYF setting the lane was left at, best_start + floor(L / 2) of its widest run,
                   0 when the lane had no error-free tap
7      eye_pass    widest run L at least ``EYE_MIN_TAPS`` (25)
14:8   run_start   first tap of the widest error-free run, 0 when L is 0
15     reserved    0
23:16  run_length  L, taps in the widest error-free run, 0 to 128
27:24  delay       whole-bit delay setting of the lane, 0 to 15. Lane 0 is the reference and reads 7,
                   and a lane is delayed by delay - 7 bits more than lane 0.
28     aligned     the lane matched lane 0 at that delay. Lane 0 reads 1 when its eye passed and the
                   alignment ran.
29     swept       the lane's tap sweep was judged in the current calibration, so bits 23 to 0 are
                   valid
30     align_done  the lane's alignment was judged in the current calibration, so delay and aligned
                   are valid
31     done        the calibration of the stream has ended, with or without a failure
====== =========== ==================================================================================

A calibration request (CONTROL bit 1 or 2), the power-on calibration and the start of a return to
the last passing calibration (section 2.4) clear all 16 words of the stream at once. The eye fields (bits 23 to 0) and swept of a lane are written when the lane has
been set to its tap at the end of its sweep. Lane 0's align_done and aligned are set when the
alignment starts, and those of every other lane with its delay when its alignment is judged, a
match or the last of its 16 trials. done is set in all 16 words when the calibration ends, and the
words then keep their values until the next request or power-on. delay reads 0 until align_done or
done is set, and then the lane's setting, which is 7 for lane 0, for a lane whose eye failed and
for a lane that matched at no delay. A reset of the stream's domain outside a calibration keeps
the words, as it keeps the lane settings, and they read again once the domain is released. A
reset during a calibration clears them, and the calibration then starts again from lane 0 or the
lanes return to the last passing calibration. At the end of a return every word is set at once to
that calibration's result, with swept, align_done, aligned and done set. The word of a lane at
each stage is given in the following table, for a lane k other than 0.

========================================== ======= ========== ======= ===== =====================
Stage of the calibration                   swept   align_done aligned done  other fields
========================================== ======= ========== ======= ===== =====================
after power-on, a request or a reset       0       0          0       0     0
during a calibration
lane k swept, its alignment not judged     1       0          0       0     eye fields, delay 0
lane k matched lane 0                      1       1          1       0     eye fields, delay
lane k matched lane 0 at no delay          1       1          0       0     eye fields, delay 7
calibration ended, lane k aligned          1       1          1       1     eye fields, delay
calibration ended, eye of lane k or lane 0 1       0          0       1     eye fields, delay 7
failed
return to the last passing calibration     0       0          0       0     0
running
return ended                               1       1          1       1     eye fields and delay
                                                                            of the copy
========================================== ======= ========== ======= ===== =====================

The scenarios cal_results_pass and cal_results_lane_fail read the words during the tap sweeps,
during the alignment and after the end, with passing and failing lanes. cal_results_eyes does the
same with two eyes in one sweep on every lane with a transition zone, tied widest runs on six
lanes and skews near -7 and +6 bits that use the extra bit of section 2.2 (delays 15 and 0).
host_calibrate_restart reads them after a request that follows a completed calibration, and
host_map_edges reads the block at the end of a burst.

The words are kept in the capture's own clock domain and copied into a LUT RAM on ``clk_bus``
(*Sweep Detector Specification*, section 2.2, row C18). The copy takes the 16 lanes of a stream in
turn, one whole word per transfer, so each word read is the state of its lane at one instant. The
transfer time, the time for a change to reach the copy and the time from a lane's last dwell to
its word are bounded in *Sweep Detector Specification*, section 8.4. Words of different lanes can
come from instants up to that bound apart, and a burst read while a calibration moves on can show
some lanes before a step and others after it. A word with done set is final, and a stream's result
is complete when all 16 of its words read done.

A request can be lost. It is refused when the stream's crossing is not open, and a request written
after the stream's clock has stopped but before the loss is seen in ``clk_bus`` is performed
without a count and then dropped in the crossing (section 5). The host therefore follows these
steps for a request:

1. It reads WRITES_REFUSED and STATUS, and writes CONTROL bit 1 or 2.
2. It waits 2 us from the rise of CS_n of that write, then reads STATUS and WRITES_REFUSED. While
   the stream's ready bit (STATUS bit 1 for stream A, bit 2 for stream B) reads 0, the stream's
   other bits read 0 too, so the host reads STATUS again until the ready bit is set.
3. If WRITES_REFUSED has risen, or the stream shows calibrated or cal_error with cal_fallback
   clear, the request was lost and the host repeats it. If the stream shows cal_fallback, the
   request was taken and a reset of the domain cut it short (section 2.4). The host then does not
   repeat it, goes on with step 4, and requests a calibration again only when the radio sends the
   training pattern again.
4. The host reads STATUS until calibrated or cal_error is set, and then reads the words until all
   16 read done. The words then hold the new result, or the last passing result when cal_fallback
   is set. After a return, done is set in every word within 1.70 us of calibrated.

A request that reaches the stream clears calibrated and cal_error within 0.14 us of the rise of
CS_n, and STATUS shows it within 0.31 us (counted). The 2 us also cover the time for every word of
the previous calibration to be rewritten after the request, so no word read with done set after
the wait belongs to it. The check cannot tell a lost request from a taken one while a calibration
runs, because the stream then shows none of the three bits before the request. A lost request then
leaves the running calibration to end as the new result. During a return cal_fallback reads 1. A
request that is lost then leaves it set, and so does a request that is taken and cut short again.
After a return has ended, calibrated and cal_fallback both read 1 in either case. The lanes end on
the last passing calibration in every one of these cases, so step 3 gives the right action without
telling them apart.

The block is read through the register bus at the latency of the registers, so a read may start on
any word and a burst runs through it at the full SCK rate. A burst that runs past the end of stream
B's snippets reads the block and then zeros from 0x01B700. What the block reads around resets and
clock stops is given in the following table.

================================================= ==============================================
Condition                                         Words of the stream
================================================= ==============================================
stream's domain in reset, by a clock loss, a      0 in all 16 words, from at most 3 ``clk_bus``
SOFT_RESET hold or power-on                       cycles after the domain's reset is asserted
stream's clock stopped, loss not yet detected     the last values, held
(up to 100 ns)
stream's domain released                          each word 0 until it has been rewritten, at
                                                  most 2 us (estimate) after the release
stream's domain released after a calibration cut  0 in all 16 words until the return ends, then
short, with a passing result in the copy          the copy's result, each word within 1.70 us
                                                  of the end (section 2.4)
``clk_bus`` reset and up to 2 us after it         each word 0 until it has been rewritten,
                                                  1.23 us after the reset in simulation
================================================= ==============================================

cal_results_lane_fail reads the block during and after a reset of the stream A domain.
cal_results_stops reads it as clock A stops, during the stop, right after the stream's release,
during and right after a ``clk_bus`` reset, and again once every word is rewritten. It also writes
a request 40 ns after clock A stops, which is dropped without a count, and the host's check above
finds it lost once ready_a is set again.

5 Where Requests Meet
=====================

The following table gives the outcome wherever two requests can meet on one address or resource,
or states that their order is free.

============================================== ==========================================================
Requests                                       Outcome
============================================== ==========================================================
host read of the buffer being written          Cannot happen. The host addresses only the host buffer,
                                               and sweeps write only the write buffer.
host read of a released buffer being rewritten Order free. Each word comes from the buffer as it is at
                                               that read.
hand-over while the host holds its buffer      Never happens. A completed sweep that finds the host
                                               buffer held waits, and is handed over at the release if
                                               no newer sweep has started, or else overwritten by the
                                               newer sweep. Either way it is counted in
                                               SWEEPS_OVERWRITTEN.
completion during a hand-over, host holding no The sweep waits as if the host held its buffer, because
buffer                                         the hand-over ends with the host holding the handed-over
                                               buffer. It is counted in SWEEPS_OVERWRITTEN and handed
                                               over at the host's release of that buffer, unless a
                                               newer sweep starts first.
release and completion in one clk_sys cycle    Completion first. The sweep waits and is counted in
                                               SWEEPS_OVERWRITTEN, and the release hands it over in the
                                               next cycle.
release during a hand-over                     Not taken. The release level is taken only while the host
                                               holds a buffer and no hand-over runs.
release level still high at a publish          Ignored for 32 clk_sys cycles after the publish. The
                                               register bus lowers the level 4 to 5 clk_bus cycles after
                                               the publish, seen in clk_sys about 10 clk_sys cycles
                                               after it at worst.
release write and a publish, one clk_bus cycle The publish wins and the level stays low, because that
                                               release cannot be for the buffer just published.
publish during a host read                     Order free. Words fetched before the new host buffer
                                               number reaches clk_bus come from the old buffer and later
                                               ones from the new, so a read of a released buffer may
                                               mix two sweeps.
clk_sys reset during a hand-over               The hand-over is cancelled if it is not yet published. The
                                               host stays released and keeps its buffer number, and the
                                               write buffer keeps its flip.
ECC correction during a host read              The host gets the corrected word and ECC_CORRECTED
                                               increments. The stored word is left as it is, so a later
                                               read of it counts again.
ECC_INJECT arm with a matching table write     In one clk_sys cycle, the table write takes the
                                               injection armed before, if any, and the new one waits
                                               for the next matching word.
register write to a domain in reset or stopped The write is not performed. WRITES_REFUSED increments
                                               and STATUS shows the domain not ready.
soft reset of a domain whose clock is stopped  Asserted 3 clk_sys edges after SOFT_RESET changes,
                                               without an edge of the stopped clock. The domain is
                                               released once the hold is lifted and the clock is back,
                                               through the capture start-up for a clock that returned
                                               (section 4.7).
soft reset during a capture start-up           The start-up runs to its end, and the hold is obeyed
                                               after its settling cycles (section 4.7). If a clock
                                               stop sends the start-up back, the hold keeps it from
                                               starting again until the lift.
clock stop during a capture start-up           The start-up goes back to its beginning and runs
                                               again after the clock's return. The stop counts in
                                               CLOCK_LOSSES (section 2.3).
calibration request with the clock stopped     Refused and counted in WRITES_REFUSED once the domain's
                                               reset is seen in clk_bus, from 49 to 100 ns after the
                                               last edge and a few cycles more. A request written
                                               before that is performed without a count, waits in the
                                               crossing for an edge and is dropped by the pair reset
                                               at the return, and every further request is refused
                                               until then. STATUS keeps the last calibrated,
                                               cal_error and cal_fallback, so the host repeats it
                                               (section 4.9).
calibration request in flight at a clock stop  Taken when it reached the capture before the last edge,
                                               and then cut short by the stop. The lanes return to the
                                               last passing calibration after the return, or without
                                               one the calibration runs from the first lane (sections
                                               2.2 and 2.4). A request still in the crossing is
                                               dropped as above.
calibration request during a return to the     The request wins, and the calibration starts from the
last passing calibration                       first lane (section 2.4).
domain reset during a return                   The return starts again from its load at the release
                                               (section 2.4).
calibration request during a calibration       The calibration of that stream starts again from the
                                               first lane (section 2.2).
request in the cycle a calibration ends        The request wins. calibrated and cal_error stay 0, done
                                               reads 1 in that cycle only, and the new calibration
                                               starts from the first lane in the next. A word copied
                                               in that cycle reads done with the old result until it
                                               is rewritten, within the 2 us wait of section 4.9. A
                                               passing result still enters the copy of section 2.4.
domain reset in the cycle a calibration ends   The calibration ends and its result is kept, with
                                               calibrated or cal_error and done, as for a reset
                                               outside a calibration. A passing result also enters
                                               the copy of section 2.4. A reset that reaches the
                                               capture one cycle earlier cuts the calibration short,
                                               and the lanes return to the copy, or without one the
                                               calibration runs again from the first lane after the
                                               release.
host read of a calibration word being updated  Order free. The read returns the whole word before or
                                               after the update, never a mix of the two.
loss flag clear and a loss, one clk_sys cycle  The loss wins, and its flag stays set.
slot count write during a sweep                Takes effect at the next sweep start.
sweep start before the sweep is complete       The sweep is aborted, flagged and counted, and a new one
                                               starts at slot 0.
sweep start while the last windows drain       A new sweep starts, and the old one drains under its own
                                               tag and is ranked and pushed.
sweep start and frame start synchronized in    A frame start that fills the last slot of the sweep in
one clk_sys cycle                              progress completes it, and the sweep start begins the
                                               next sweep one cycle later. Otherwise the sweep start
                                               is taken, and the frame start takes no slot and is
                                               counted in FRAMES_EXTRA. A sweep start synchronized one
                                               cycle before a frame start is taken first, and the
                                               frame start takes slot 0.
repeated sector ID within a sweep              Each slot is kept and ranked on its own, and the sector
                                               can appear twice on the beam-select port.
more frame starts than the slot count          The extra ones take no slot and are counted in
                                               FRAMES_EXTRA. Their frames are detected and counted
                                               in UNASSIGNED_A and UNASSIGNED_B (section 3.1).
frame start with four windows open             Takes no slot, counted in FRAMES_DROPPED.
two detections in one window                   The first gives the record, the later ones are counted in
                                               EXTRA_A or EXTRA_B.
record after its window timed out              Dropped and counted in RECORDS_UNMATCHED, also when it
                                               arrives in the cycle its window retires.
window message with no new stamp               Opens no window, counted in UNSTAMPED.
frame start just before a clk_a release        Takes its slot as during the hold, and the slot
                                               closes lost at once when the scheduler sees it within
                                               133 ns of the release request (section 4.7).
window message held by a busy crossing         Sent while its window is younger than 64 clk_sys cycles,
                                               never after, so it never opens on a newer frame's stamp.
                                               A window whose message was not sent closes with lost
                                               records at the backstop timeout.
clk_sys reset with records in flight           The record FIFO's pair reset flushes the window unit in
                                               clk_a, so no record of an old window reaches a window
                                               opened after the reset.
command before the last write is done          The write completes in clk_bus first. clk_bus takes its
                                               payload within 4 clk_bus cycles (67 ns), the fourth
                                               only when it sees the rise of CS_n in the same cycle,
                                               and the next command's toggle comes at least 290 ns
                                               after CS_n rises.
CS_n rise during a read                        The read ends, the prefetch stops and the readout FIFO is
                                               flushed, so the next read returns only its own words. A
                                               CS_n high time too short for clk_bus to see is covered by
                                               the next command, which flushes first.
CS_n rise before a write's last nibble         No write.
command during a clk_bus reset                 Dropped, and never replayed after the release. A read
                                               answers the ready byte 0x00.
============================================== ==========================================================


