HEMERA-RTS specification
========================

HEMERA-RTS synthesizes the radar echo of a rotating target. For every pulse it
turns a scene of up to 4,096 point scatterers into one range line of 512
complex samples, convolved with a 64-tap chirp, and streams the line to the
playback DAC. It runs on a 100 MHz core clock in IHP SG13G2.

The design has two levels. The top level ``hemera`` holds the scene and phase
memories, the per-scatterer pipeline and the echo port. Four copies of the
hardened range-slice partition ``hemera_slice`` (``u_slice0`` to
``u_slice3``) each accumulate and convolve 128 bins of the line. The
requirements are the HEMERA-RTS requirements document, cited here as the
specification's limits. This page is the plan: it fixes the arithmetic, the
timing of the pulse, the register map, the resets and the floorplan, and gives
every number that verification needs once. Port-level behaviour is in the
HEMERA-RTS interface description.

Data flow
---------

You load the scene and the quarter-wave table through the load port, and the
chirp taps through the control ring. You then send one motion word per pulse.
For each pulse the top reads scatterers 0 to N-1 from the four scatterer
banks, one per cycle. Each scatterer becomes one contribution, a range bin and
a complex value, which is broadcast to the four slices in the same cycle. The
slice whose window holds the bin adds the value into its accumulation bank.
After the last contribution the top sends an end token, the slices swap their
ping-pong banks and convolve the finished line with their chirp while the next
pulse accumulates. The top streams the 512 outputs in range order, slice 0
first.

Formats
-------

All fields are two's complement unless marked unsigned. Bit ranges are given
LSB first within their word.

.. list-table::
   :header-rows: 1

   * - item
     - fields
     - scaling
   * - scatterer, load beat 0
     - x[15:0], y[31:16]
     - signed, 1/128 bin
   * - scatterer, load beat 1
     - amplitude[15:0], start phase[31:16]
     - unsigned Q0.16; phase unsigned, 2π/65536
   * - scatterer bank word (64 bit)
     - beat 0 in [31:0], beat 1 in [63:32]
     -
   * - motion word
     - aspect[15:0], range offset[47:16], count[63:48]
     - aspect unsigned 2π/65536; offset signed Q16.16 bins; count unsigned
   * - phase table word i (256 words)
     - sin(πi/512)[15:0], cos(πi/512)[31:16]
     - signed Q1.15
   * - contribution (42 bits)
     - valid, bin[8:0], I[15:0], Q[15:0]
     - Q1.15
   * - slice bank word
     - I[15:0], Q[31:16]
     - saturating Q1.15
   * - tap word k (64x64 SRAM word k)
     - I[15:0], Q[31:16]; bits 63:32 never written
     - Q1.15
   * - echo word
     - I[15:0], Q[31:16]
     - Q1.15 after the output shift

The standard table holds round(32767·sin(πi/512)) and round(32767·cos(πi/512)).
The table is loaded by you, so any content is legal, and the arithmetic below
is defined on whatever the table holds.

Arithmetic
----------

The reference model in ``model/`` implements this section bit for bit, and the
RTL must match it exactly. ``>>>`` is an arithmetic (floor) shift, ``sat16``
clamps to [-32768, 32767], and ``neg16(v)`` is -v except that -32768 gives
32767.

Quadrant fold
~~~~~~~~~~~~~

A 10-bit angle index a (1,024 points a turn) selects table word
i = a[7:0] and quadrant q = a[9:8]. With (s, c) the sine and cosine fields of
word i, the fold gives cosine C and sine S:

.. list-table::
   :header-rows: 1

   * - q
     - C
     - S
   * - 0
     - c
     - s
   * - 1
     - neg16(s)
     - c
   * - 2
     - neg16(c)
     - neg16(s)
   * - 3
     - s
     - neg16(c)

Aspect
~~~~~~

The aspect A is read once per pulse, before its first scatterer. The fold of
a = A[15:6] gives (c0, s0). The six bits that the table does not resolve
refine it to first order:

- d = A[5:0], and δ = (d · 411775) >> 8, which is δ in units of 2^-24 rad
  (411775 = round(2π·2^16)).
- cos_a = sat16(c0 - ((s0·δ + 2^23) >>> 24))
- sin_a = sat16(s0 + ((c0·δ + 2^23) >>> 24))

Without the refinement the aspect would move in steps of 0.35 degrees. With
it, cos_a and sin_a lie within 1.5 LSB of exact trigonometry for every
aspect: 0.5 LSB from the table's rounding, 0.5 LSB from the correction's and
0.6 LSB from the second-order term that a first-order step leaves out.
``model/check_aspect.py`` measures 1.49 LSB over all 65,536 aspects.

Range and bin
~~~~~~~~~~~~~

For a scatterer with x, y, amplitude m and start phase φ0, and a motion word
with offset O:

- r = ((x·cos_a + y·sin_a) >>> 6) + O, a signed range in units of 2^-16 bin
  (x·cos_a is 2^-22 bin; the shift is a floor).
- bin = r >>> 16. The contribution is valid when 0 ≤ bin ≤ 511. An invalid
  contribution is dropped but still takes its cycle.

Carrier phase
~~~~~~~~~~~~~

K is the unsigned 24-bit ring setting in turns per bin, Q4.20.

- f = ((K · (r mod 2^25)) >> 20) mod 2^16, the fraction of a turn in units
  of 2^-16. Only the low 25 bits of r take part, which is exact for every valid
  bin, since a valid r lies in [0, 2^25).
- φ = (φ0 + f) mod 2^16
- a = ((φ + 32) >> 6) mod 1024, the phase rounded to 10 bits.
- The fold of a gives (C, S).
- I = (m·C + 2^15) >>> 16 and Q = (m·S + 2^15) >>> 16, with m unsigned.
  Both always fit in 16 bits.

Accumulation
~~~~~~~~~~~~

Slice k (k = ``slice_id``) owns bins 128k to 128k+127. A valid contribution
with w = bin - 128k + 63 in [0, 190] is added to window word w of the bank
that accumulates the current pulse: I and Q each by a saturating 16-bit add,
sat16(old + new). Contributions are applied in scatterer order, which matters
once a sum saturates. Every window word is zero when a pulse starts.

Convolution
~~~~~~~~~~~

With X[w] the finished window (X[191] reads as zero) and h[k] the slice's
taps, output j (0 to 127) is

- acc_I[j] = Σ (hI[k]·XI[j+63-k] - hQ[k]·XQ[j+63-k]) for k = 0 to 63
- acc_Q[j] = Σ (hI[k]·XQ[j+63-k] + hQ[k]·XI[j+63-k])

at full precision. The sums need 39 bits, because acc_Q reaches +2^37 when
every tap and every window word is -32768-32768j. With the output shift
S (0 to 31) that was latched for this line, each part becomes
sat16((acc + R) >>> S), where R = 2^(S-1) for S > 0 and 0 for S = 0.

Echo order
~~~~~~~~~~

Echo sample n of a line (0 to 511) is output n mod 128 of slice n >> 7, which
is range bin n.

Pulse timing
------------

Count and end token
~~~~~~~~~~~~~~~~~~~

The count N of a motion word is read as min(count, 4096). After the N
contributions the top sends the end token ``bcast_end`` in a cycle of its own,
with ``bcast_valid`` low and the line's output shift in ``bcast_data[4:0]``. A
count of 0 sends the token alone and gives a line of zeros. Each slice swaps
its banks at the token and stores the shift with the finished bank until that
bank's convolution starts, so a shift always scales the pulse whose motion
word latched it.

Convolver
~~~~~~~~~

The convolver computes P = ``TAPS_PER_CYCLE`` adjacent outputs at once.
Group g holds outputs gP to gP+P-1 and takes 64+P-1 cycles. In cycle t it reads
sample X[gP+63+P-1-t] on port A of the finished bank and, from t = P-1 on,
tap h[t-P+1]. Lane l multiplies the tap with the sample delayed by l cycles,
so a delay line P-1 deep feeds the lanes. The line takes
C(P) = ⌈128/P⌉·(64+P-1) cycles: 8,192 at P=1, 4,160 at P=2 and 2,838 at P=3.

Output j is written back to window word j on port B, since no later output
reads that sample. Outputs past 127 (the third lane of the last group at P=3)
are discarded. While the convolution runs, the echo stream reads finished
outputs on port B in the cycles that write-back leaves free. Once it has
ended, the stream reads on port A and port B writes zeros to words 128 to 190
and then to each word that the stream has read, at least one cycle behind its
read. The bank is free again once all 191 words are zero and its 128 outputs
have left.

Bank timing and period
~~~~~~~~~~~~~~~~~~~~~~

A pulse occupies its bank from its first contribution until slice 3's last
sample has left. Slice 0 streams during its convolution, at the rate that the
convolver produces outputs, and slices 1 to 3 stream after it at one sample a
cycle. With G the top's gap between pulses (the aspect read and the pipeline
drain, about 20 cycles) and D the pipeline from the scatterer read to the
slice bank (about 20 cycles), the period T is the largest of three bounds:

- reader: N + G, where G is 24 cycles in the RTL (21 from release 3.0)
- convolver: C(P) + 1, since the next line starts in the cycle after a line
  ends (2,839 cycles apart at P=3)
- banks: (N + G + D + C(P) + 384) / 2, since a bank is used again two pulses
  later

.. list-table::
   :header-rows: 1

   * - P
     - C(P)
     - reader
     - banks
     - period T (N = 4,096)
   * - 1
     - 8,192
     - 4,120
     - 6,356
     - 8,193
   * - 2
     - 4,160
     - 4,120
     - 4,340
     - 4,340 (mean)
   * - 3
     - 2,838
     - 4,120
     - 3,679
     - 4,120

The top accepts a motion word only once at most one earlier line is still to
leave slice 3, by its own count of accepted lines whose last sample has left.
The pulse then finds a free bank at once, and its line waits at most for the
one line ahead of it in the convolver and for that line's slices 1 to 3 at
the port. The first echo sample of a pulse leaves about
max(N + G + D + 64 + P, D + C(P) + 1 + 384) cycles after the motion word, and
motion words offered back to back are accepted at most
max(N + G, D + C(P) + 1 + 384) cycles apart. With ``echo_ready`` high both stay within the
4,400-cycle limits at every count N from 0 to 4,096. The bench's ``workload``
run measures them with counts of 0 to 4,096 back to back and pulses of 4,096
right behind short ones (HEMERA-RTS testbench). Its worst figures at P=3 are
a first echo after 4,220 cycles and an interval of 4,120 cycles, both at
N = 4,096 back to back. A short pulse gives its first echo after at most
3,257 cycles, and short pulses offered back to back are accepted at most
3,256 cycles apart.

At N = 4,096 the first echo leaves about N + D + 64 + P cycles after the
motion word, provided that the previous line has left by then. At P=2 it has
not in every second pulse: the
bank bound and the convolver bound alternate, pulses start 4,161 and 4,519
cycles apart, and every second line waits for its predecessor, so its latency
is about 4,520 cycles against the limit of 4,400. At P=3 the reader bound
holds every pulse, and the latency is about 4,200 cycles. The workload bench
confirms both. At P=2 successive motion words were accepted 4,120 to 4,559
cycles apart and the latency reached 4,658 cycles. At P=3 every pulse took
4,120 cycles and the latency was 4,221 cycles. P is therefore 3, and the run
record Choice of taps per cycle gives the cell counts and the runs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - level
     - use
     - macro
     - count
     - wrapper
   * - top
     - scatterer banks, index i in bank i[11:10] at address i[9:0]
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 4
     - ``hemera_sram_1p_1024x64``
   * - top
     - quarter-wave table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - ``hemera_sram_1p_256x32``
   * - slice
     - ping-pong banks A and B
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - ``hemera_sram_2p_256x32``
   * - slice
     - chirp taps
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - ``hemera_sram_1p_64x64``

Each wrapper registers the address, data, bit mask and enables of each port in
front of the macro, so a read returns data in the second cycle after its
request. The address and data registers have no reset, and the enables are
cleared synchronously. The read data is not registered inside the wrapper.
Port B of the window banks is the exception for write data: the slice
registers the accumulator's raw 17-bit sums and the write-back data itself and
saturates the sums on their way into the macro, which keeps the saturation out
of the one-cycle read-add loop. The
DLY pins are tied to 1, the bit masks to all ones except the tap SRAM's bits
63:32, and the BIST pins are inactive.

The scatterer banks, the table and the tap SRAM keep their contents through a
core reset. Every register up to four stages ahead of the address, data or
enables of these memories resets synchronously, from the sampled reset
described under Resets, or has no reset, so a reset asserted during a write
never corrupts another word. An asynchronous clear can land on either side of
the edge at which ``rst_n`` falls and tear a word, and the sampled reset
clears the enables by the third edge after that one. The exceptions are the
ready flops of the load and motion ports, which must fall with ``rst_n``, and
each slice's ``slice_ready`` flop, which reaches the scatterer banks through
one flop of the pulse control and can at most start a read. A handshake that
the port ready flops tear loses its beat or word, or leaves the beat's own
word undefined, since the load address resets from the sampled reset.
Every scatterer or table word whose last beat was accepted before ``rst_n``
falls is written. A beat offered in the ``clk`` cycle in which ``rst_n`` falls
may be lost, and its word is then undefined. The slice banks are swept to zero
after every core reset taken with ``test_mode`` low.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - uncertainty (hold, setup)
   * - core
     - ``clk``
     - 10 ns
     - 40 ns
     - 0.05 ns, 0.3 ns
   * - ring
     - ``ring_clk``
     - 40 ns
     - 40 ns
     - 0.05 ns, 1.0 ns

``ring_clk`` is asynchronous to ``clk``. The two clocks may have any phase and
any frequency ratio, provided that neither runs faster than its rated
frequency. The modes are ``func`` and ``shift``
(scan shift at 25 MHz, with ``scan_en`` = 1 and ``test_mode`` = 1 by case
analysis). Full scan is used, with each chain inside one clock domain and one
instance, so no lockup latches are needed. Each instance has two chains, one
on ``clk`` and one on ``ring_clk``. At the top, ``scan_in[0]`` and
``scan_in[1]`` are the top's own chains and ``scan_in[2+2k]`` and
``scan_in[3+2k]`` are slice k's, likewise for ``scan_out``.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``hemera_clock_gate``,
with the test enable on ``test_mode``. The convolver's lanes in each slice and
the top's scatterer pipeline are gated while idle.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each is asserted
asynchronously and released through a two-flop synchronizer in every
instance. The synchronizers are bypassed in test mode. Next to it each
instance samples ``rst_n`` through two plain flip-flops without a reset, and
the logic in the fan-in of a retained memory resets synchronously from that
sample.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - the core logic of every instance; echo lines in flight are lost, the
       slice banks are swept (256 cycles), and the core asks the ring for the
       applied settings
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles
     - the ring nodes and staging registers; a frame in flight is lost, and
       the top's ring applies the default settings as a set
   * - both
     - each at its own minimum
     - both of the above

After ``rst_n`` rises, ``load_ready`` and ``motion_ready`` stay low until the
applied settings have arrived from the ring and every slice has swept its
banks. The memories keep their contents, and a load starts again at the
default target and address. After ``ring_rst_n`` rises alone, the ring moves
its default pulse set to the core as a transfer, which node 0's STATUS bit [0]
shows as pending, and the core uses it from the first motion word that it
accepts after that transfer has ended. A load in progress continues where it
was. No port accepts a transfer while the logic behind it is in reset.

Control ring and registers
--------------------------

The ring's frame format and status byte, the register maps of both levels,
the settings transfers and the outcome of every pair of requests that meet on
one resource are in the HEMERA-RTS interface description.

Releases
--------

Release 1.1 adds one register to the top's node: REVISION at address 0x0D,
read-only, which reads 0x11 (major release 1 in [7:4], minor release 1 in
[3:0]). A write to it passes unserved. Nothing else changes, in the register
maps, the slices or the datapath. Each bit of the byte is driven by one of two
tie cells, one high and one low, placed beside the read path, so a later
release can change the byte by a metal-only change.

Release 1.1 is built as a functional ECO on the routed database of release
1.0. The released RTL and testbench stay as they are. The change is a patch
under ``eco/revision/`` that the build applies to a copy of them, and the ECO
adds the register's logic to the released top database without moving any of
its cells. The slices are those of release 1.0.

Release 1.2 changes REVISION to 0x12 (major release 1, minor release 2) and
nothing else of the function. It is a metal-only respin of release 1.1's top:
the tie inputs of bits 0 and 1 move from one tie cell to the other, and one
net near the bank column gets a jumper on Metal4 that brings a gate's
antenna ratio under the stricter deck of the sign-off guide. Every cell, fill
cell and placement of release 1.1 stays, as does every mask from Via4 up
(Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2) and every base layer;
Metal1 to Metal4 and Via1 to Via3 differ from release 1.1's. The change is a
patch under ``eco/metal/``, applied after release 1.1's.

Release 2.0 is a full-layer rebuild of both levels, the slice and the top,
for lower power. Function, ports, register maps and cycle counts stay those
of release 1.2, and REVISION reads 0x20. The outlines, pin places, macro
places and orientations, channels and port budgets are release 1.0's, so the
top drops into the same place in the chip and each slice into the same place
in the top.

The power goes down by clock gates on registers that were clocked while they
held. In the slice, the accumulator gets one gate for each stage, enabled by
the valid or token of the stage before it, and the stream's output queue
gets a gate for each entry and one for its output register. At the top, the
echo collection's FIFO entries and output registers and the load intake's
data registers get gates. An enable is never the window hit alone, because
the end token travels with ``bcast_valid`` low and a stage that held on the
hit would take the end shift and bank from stale data. Test mode opens every
gate. The goals are at most 13.01 mW a slice and 73.94 mW for the top with
its four slices on the sustained workload, against release 1.0's 13.937 and
78.539 mW.

As a new base, release 2.0 also takes layout work that a metal respin
cannot do. Each level carries groups of spare cells on a grid for later
metal-only changes, each reset is distributed by a planned buffer tree, the
top's port registers take their clock latency from the tree's own target,
and every driven SRAM input and every slice input pin has an antenna diode.
The floorplan page gives the figures. The change is a set of patches under
``eco/release_2/``, applied after those of releases 1.1 and 1.2, and its
levels are ``hemera_slice_2`` and ``hemera_2``.

Release 2.1 marks a frame that is addressed to a node but names an address
that the node does not implement. For a node field of 0 to 4, that node sets
bit [1] of the status byte and leaves bit [0] clear, so you can tell a wrong
address from an apply that must be repeated or a write to a read-only
register, which still pass unserved and unmarked. REVISION reads 0x21 (major
release 2, minor release 1). Ports, register maps, cycle counts and the rest
of the function stay those of release 2.0. The HEMERA-RTS interface
description gives the status byte and the outcome of each frame. Every slice
instance changes, since the four share one macro.

Release 2.1 is a metal-only ECO at both levels on release 2.0's final
databases, and its levels are ``hemera_slice_2_1`` and ``hemera_2_1``. Each
register block tells its node whether the address is mapped, and the node adds
the mark to bit [1] on its way into the output register, so no register is
added. The new logic and REVISION's bit 0 are built from spare gates that
release 2.0 placed for such a change, connected in Metal1 to Metal4 and Via1
to Via3. No cell is added, removed, resized or moved, so the placement, the
pins, the scan chains and the clock tree stay those of release 2.0 at both
levels, as do the base layers and every mask from Via4 up. Metal1 to Metal4
and Via1 to Via3 may differ from release 2.0's, and the run record of release
2.1 lists the masks that changed. The change is a patch under
``eco/release_2_1/``, applied after those of release 2.0.

Release 2.2 mends two defects of release 2.1 and changes nothing else of the
function. A motion word is accepted only once at most one earlier line is
still to leave the slices, so that with ``echo_ready`` high both 4,400-cycle
limits hold at every scatterer count (Bank timing and period). Release 2.1
accepted a word as soon as the previous pulse had been read, and when short
pulses queued its first echo came up to 7,035 cycles after the motion word.
The settings transfers' core side resets from the sampled reset, as do the
slice's bank states, last write-back and end marks, so a core reset can no
longer write a torn tap into the tap SRAM (Memories). REVISION reads 0x22.
Ports, register maps and the figures at 4,096 scatterers back to back stay
those of release 2.1. Release 2.2 is laid out anew at both levels with
release 2.0's flow, outlines, pin places and macro places, so it drops into
release 2.x's place in a chip. The change is a set of patches under
``eco/release_2_2/``, applied after those of release 2.1, and its levels are
``hemera_slice_2_2`` and ``hemera_2_2``. Release 3.0's sources derive from
release 2.1 and still carry both defects.

Release 3.0 is a derivative of release 2.1 with the same function, ports,
register maps, clocks, modes, port budgets and limits, on a smaller die. Its
top die is 3,157.44 × 2,268.00 um (94.4% of release 2.x's) and its slice
2,017.92 × 525.42 um, by the same outline rule as before, since the two
levels hold 13.2% less cell area. REVISION reads 0x30. The change is a set of
patches under ``eco/release_3/``, applied after those of release 2.1, with
the unmapped-address logic of release 2.1 as RTL, and its levels are
``hemera_slice_3`` and ``hemera_3``. It does not drop into release 2.x's
place in a chip, since the footprint changes (HEMERA-RTS integration notes).

The area comes from four changes. Each MAC lane forms its products and
accumulates them in one cycle, without the carry-save registers between. A
lane forms three Booth products in place of four: with c = hI·(XI+XQ), the
real part is c − (hI+hQ)·XQ and the imaginary part c + (hQ−hI)·XI. The tap's
sum and difference are formed once for all lanes from the registered tap
word, so the tap word and the taps SRAM are those of release 2.1, and the
sample's sum travels with the sample down the delay line. At the top, the
rotation, the carrier phase and the amplitude scaling each take their
multiply whole in one pipeline stage, so the scatter pipeline is 11 stages
long in place of 14, and one register holds the write data of the four banks
and the table. The synthesis maps the top's multipliers to Booth trees and
gives Brent-Kung adders to the slice's paths that have time to spare.

Taps per cycle stay at 3. At P=2 the first echo of a pulse waits for the
last sample of the previous line, so the period plus the latency is at least
W, the time from a pulse's start to the cycle after its line's last sample.
In the P=2 run of the run record Choice of taps per cycle the worst latency,
4,658 cycles, came on a pulse that started about 4,160 cycles after its
predecessor, so W = 8,818 cycles at N = 4,096, against the 8,800 that the two
4,400-cycle limits allow together, and no pacing of the pulse starts meets
both. Paced at
4,360 cycles the latency would be at least 4,458, and paced at 4,400 at least
4,418. Release 3.0 therefore keeps P=3 and adds no pacing.

The changes move these cycle figures, which the bench measures on release
3.0's RTL and netlists:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.x
     - release 3.0
   * - scatter pipeline, read to broadcast
     - 14 stages
     - 11 stages
   * - convolver, tap read to lane total
     - 5 cycles
     - 4 cycles
   * - gap G between pulses
     - 24 cycles
     - 21 cycles
   * - pulse period, N = 4,096 (bench ``workload``)
     - 4,120 cycles
     - 4,117 cycles
   * - first echo after its motion word (bench ``workload``)
     - 4,220 cycles
     - 4,213 cycles

Floorplan and clocking
----------------------

The floorplan is recomputed from the first synthesis at the chosen P and is
given, with its derivation, in the HEMERA-RTS floorplan page.
The plan's figures are these. Utilization is the flat figure, every standard
cell and SRAM of all five instances over the top's core area, and is 52% on
the synthesized netlists. Slices stack on the east side, slice 0 at the
south, with plain channels of at most 40 um. The scatterer banks form a column
at the west edge, with the table at its south end, the top pipeline in the
spine between the banks and the slices, and a strip along the east edge for
the echo port. Clock, ring, reset and test pins are on the south edge.

The ``clk`` tree is a trunk from the south pin with taps for the bank column,
the spine, the east strip and each slice's clock pin. At the slow corner the
top's port registers are reached in at most 2.0 ns, each slice pin in about
1.0 ns and its registers about 1.5 ns later, and every flop or SRAM clock pin
in at most 5.1 ns. Skew stays within 0.8 ns inside the top and inside each
slice, measured flat, SRAM pins included. SRAM clock pins lead the registers
around them by about 0.5 ns, and every driven SRAM input gets one delay cell
for its 1.0 ns of hold at the slow corner.

Slices route signals on Metal1 to Metal5 and put their supply pins on
TopMetal1. The top routes signals up to TopMetal1 and puts horizontal
TopMetal2 straps over everything. The 3% static drop is shared as 1.5% for
the top and 1.5% for each slice.
