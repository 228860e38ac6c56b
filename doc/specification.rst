Figueres-CQI specification
==========================

Figueres-CQI computes the channel state information (CSI) report of a 5G handset modem for one
273-RB carrier. It takes a channel estimate and an inverse Cholesky factor of the interference
covariance for each of the 137 RB pairs, evaluates 64 Type I single-panel precoder hypotheses with an
MMSE-IRC SINR and a mutual-information (MI) mapping, and reports the rank, the PMI, a wideband CQI and
a differential CQI for each of 18 subbands.

The block is built in ASAP7 as eight hardened slices (``cqi_slice``, instances ``u_slice_0`` to
``u_slice_7``) around a shared top (``cqi_top``). It runs at 1.06 GHz at the slow corner. The ports
and registers that you see from outside are given in the Figueres-CQI interface specification. This
document gives the function, the number formats and the schedules that a bit-exact model needs, the
clocking, resets and test modes, and the floorplan.

Data flow
---------

The channel estimator sends estimates and factors over the west link into the slices' stores, one
slice per range of RB pairs. Software loads the MI curves and inverse curves over AHB, then starts a
job. A job has two phases:

#. The sweep. Every slice evaluates all 64 hypotheses for each of its RB pairs and accumulates, for
   each hypothesis and each of four modulations, the MI summed over its RB pairs and layers. The top
   then reads the eight partial-sum stores in lockstep, adds them, and chooses the hypothesis with the
   largest sum.
#. The subband phase. Every slice evaluates the chosen hypothesis again for each of its RB pairs and
   accumulates the MI per subband. The top adds the subband sums, maps them to CQI, and sends the
   report east.

Estimates for the next job can be loaded into the other half of the stores while a job runs.

.. list-table:: Slice ranges
   :header-rows: 1

   * - slice
     - RB pairs (global index)
     - pairs
     - subbands touched
   * - ``u_slice_k``, k = 0 to 6
     - 17k to 17k + 16
     - 17
     - floor(17k / 8) to floor((17k + 16) / 8)
   * - ``u_slice_7``
     - 119 to 136
     - 18
     - 14 to 17

RB pair 136 holds one RB. A subband is 16 RBs, so subband g holds the RB pairs 8g to 8g + 7, and
subband 17 holds RB pair 136 alone. A slice touches at most four subbands. Its local subband slot j
is the global subband floor(17k / 8) + j.

Hypotheses
----------

The codebook is the Type I single-panel codebook for four ports with N1 = 2, N2 = 1, O1 = 4 and
codebook mode 1 (3GPP TS 38.214, section 5.2.2.2.1). The hypothesis index h (0 to 63) selects:

.. list-table::
   :header-rows: 1

   * - h
     - rank
     - fields
   * - 0 to 31
     - 1
     - l = h[4:2] (i1,1), n = h[1:0] (i2)
   * - 32 to 63
     - 2
     - l = h[4:2] (i1,1), i1,3 = h[1], n = h[0] (i2)

Each precoder element is a phase p (in units of pi/4) times an amplitude, 1/2 at rank 1 and
1/(2 sqrt 2) at rank 2. The phases of the four ports, modulo 8, are:

* layer 0: 0, l, 2n, 2n + l
* layer 1 (rank 2 only): 0, l + 4 i1,3, 2n + 4, 2n + 4 + l + 4 i1,3

At rank 1 the second layer is zero. The slices use the precoder as 16-bit signed values with 14
fraction bits, taken from this table:

.. list-table:: Precoder element values (real, imaginary)
   :header-rows: 1

   * - phase p
     - rank 1
     - rank 2
   * - 0
     - 8192, 0
     - 5793, 0
   * - 1
     - 5793, 5793
     - 4096, 4096
   * - 2
     - 0, 8192
     - 0, 5793
   * - 3
     - -5793, 5793
     - -4096, 4096
   * - 4
     - -8192, 0
     - -5793, 0
   * - 5
     - -5793, -5793
     - -4096, -4096
   * - 6
     - 0, -8192
     - 0, -5793
   * - 7
     - 5793, -5793
     - 4096, -4096

Number formats and arithmetic
-----------------------------

Every step below is exact integer arithmetic. A right shift is arithmetic and rounds toward minus
infinity (floor). sat(x, lo, hi) clamps x to the closed range [lo, hi]. Complex values are pairs of
integers, and a complex product (a + jb)(c + jd) is (ac - bd) + j(ad + bc). Sums are formed at full
width, so their order does not matter. Intermediate widths in the RTL must be wide enough that
nothing wraps before the stated saturation.

Channel estimate
  H[i][p] for receive antenna i (0 to 3) and port p (0 to 3), 16-bit signed real and imaginary parts.

Whitening factor
  The lower-triangular inverse Cholesky factor F of the interference covariance. Its diagonal
  F[i][i] = d_i is real. Its six terms below the diagonal are complex. Every part is a 12-bit signed
  integer. The terms above the diagonal are zero.

Whitened channel
  Hw[i][p] = sat((sum over j = 0..i of F[i][j] H[j][p]) >> 11, -32768, 32767), real and imaginary
  parts alike. One unit of Hw is 1/256 of the noise standard deviation, so that the whitened noise
  has unit variance.

Effective channel
  E[i][k] = sat((sum over p of Hw[i][p] W[p][k]) >> 14, -32768, 32767) for layer k, with W from the
  precoder table. At rank 1, E[i][1] = 0.

Gram matrix
  g11 = sat((sum over i of |E[i][0]|^2) >> 8, 0, 2^20 - 1), and g22 alike for layer 1.
  g12 = sum over i of conj(E[i][0]) E[i][1], and each part is sat(x >> 8, -2^20, 2^20 - 1).
  One unit of g is 1/256.

Determinant
  a = g11 + 256 and b = g22 + 256 (1 + g in units of 1/256).
  det = max(a b - (re(g12)^2 + im(g12)^2), 0). One unit of det is 2^-16.

Reciprocal
  recip(x) for x = a or b returns a 16-bit mantissa y and an exponent e with 1/x close to
  y 2^(-15 - e):

  #. e = floor(log2 x), between 8 and 20.
  #. m = floor(x 2^15 / 2^e), so 2^15 <= m < 2^16.
  #. i = (m >> 10) - 32, between 0 and 31.
  #. y0 = SEED[i] = floor(2^21 / (65 + 2i)).
  #. t = (m y0) >> 15, then u = 2^16 - t, then y = (y0 u) >> 15.

  SEED is 32263, 31300, 30393, 29537, 28728, 27962, 27235, 26546, 25890, 25266, 24672, 24105, 23563,
  23045, 22550, 22075, 21620, 21183, 20763, 20360, 19972, 19599, 19239, 18893, 18558, 18236, 17924,
  17623, 17331, 17050, 16777, 16513. The relative error of y after the Newton step is at most 2.51e-4.

Layer SINR
  s0 = sat(((det y_b) >> (15 + e_b)) - 256, 0, 2^24 - 1), where (y_b, e_b) = recip(b).
  s1 = sat(((det y_a) >> (15 + e_a)) - 256, 0, 2^24 - 1), where (y_a, e_a) = recip(a).
  This is det / (1 + g_other) - 1 in units of 1/256. At rank 1, s0 equals g11 up to the reciprocal's
  error, and s1 is not used. Because det / b never exceeds a, s stays below 2^20 + 256, and the upper
  clamp is never reached.

Log format
  L(s) = -512 when s = 0. Otherwise, with q the position of the leading one of s (0 to 23),
  L(s) = (q - 8) 64 + (((s << (23 - q)) >> 17) & 63). L is an 11-bit signed value in units of 1/64 of
  a doubling of SINR (about 0.047 dB), between -512 and 831.

MI curves
  Four modulations m (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM), each with 16 linear segments over SINR.
  Entry 16m + seg holds a 14-bit base B and a 14-bit slope S (word bits [27:14] and [13:0]), both
  unsigned. MI is in
  units of 2^-10 bit per symbol. With v = L + 384:

  * v < 0 gives seg = 0 and t = 0;
  * v >= 1024 gives seg = 15 and t = 63;
  * otherwise seg = v >> 6 and t = v & 63.

  MI_m(L) = B + ((S t) >> 6), a 15-bit value. The segments cover -18 dB to +30 dB in 3 dB steps.

Hypothesis MI
  M[m] = MI_m(L(s0)) + MI_m(L(s1)) at rank 2, and M[m] = MI_m(L(s0)) at rank 1, for each m.

The model compares these integers with a floating-point MMSE-IRC SINR computed from unquantized
factors and reports the error that the 12-bit factors and these formats cause.

Slice
-----

.. list-table:: Slice units
   :header-rows: 1

   * - unit
     - function
   * - ``ce_store``
     - wrapper of ``fakeram_256x128``: estimates, two halves of 128 words
   * - ``whiten_store``
     - wrapper of ``fakeram7_128x64``: factors, two halves of 64 words
   * - ``mac_array``
     - ``MAC_COLUMNS`` pipelined complex multipliers shared by whitening, projection and Gram
   * - ``whiten``
     - forms Hw for the next RB pair and writes it back in place of the estimate
   * - ``project``
     - forms E from Hw and the broadcast precoder
   * - ``gram``
     - forms g11, g22 and g12
   * - ``gram_inverse``
     - forms det and the two reciprocals
   * - ``sinr``
     - forms s0 and s1 and their log values
   * - ``mi_map``
     - wrapper of ``fakeram7_64x28``: the curves and their interpolation
   * - ``accumulate``
     - wrapper of ``fakeram7_256x32``: partial sums, read-add-write
   * - ``slice_control``
     - job sequencing, buffer halves, interval timing and the store schedule

Stores
~~~~~~

An estimate word holds one receive antenna of one RB pair: complex value p at bits [32p + 15 : 32p]
(real) and [32p + 31 : 32p + 16] (imaginary). Estimate word w of RB pair r in half c is at address
128c + 4r + w. After whitening, the word holds Hw[w][0..3] in the same layout. The sweep whitens the
estimates in place, so a half must be loaded again before another job uses it.

The 192 bits of the three factor words of one RB pair, {word 2, word 1, word 0}, hold sixteen 12-bit
fields, field f at bits [12f + 11 : 12f]: d_0 to d_3 in fields 0 to 3, then the real and imaginary
parts of F[1][0], F[2][0], F[2][1], F[3][0], F[3][1] and F[3][2] in fields 4 to 15, the real part of
each term before its imaginary part. Factor word w of RB
pair r in half c is at address 64c + 3r + w.

The partial-sum store holds, in the sweep, the sum for hypothesis h and modulation m at address
4h + m. In the subband phase it holds the sum for slot j and modulation m at address 4j + m.

Interval schedule
~~~~~~~~~~~~~~~~~

A slice retires one (RB pair, hypothesis) every interval of I = 48 / ``MAC_COLUMNS`` cycles
(48 cycles at the one column that the first synthesis chose, and 24 at the planned two). Each interval has 48 complex MAC slots: 32 for the
projection of the current hypothesis, 12 for the Gram matrix of the previous one, and 4 for the
whitening of the next RB pair, which needs 40 MACs and so spreads over 10 intervals.

Job cycle 0 is the cycle after the one in which ``job_start`` is high at the slice's pins. Interval n covers job cycles
nI to nI + I - 1, and its interval cycle is the job cycle minus nI.

.. list-table:: Sweep timeline
   :header-rows: 1

   * - intervals
     - work
   * - 0 to 15
     - prologue: read, whiten and write back RB pair 0
   * - 16 + 64r + h
     - projection of RB pair r (0 to 17) and hypothesis h (0 to 63)
   * - 16 + 64r to 16 + 64r + 12
     - read, whiten and write back RB pair r + 1
   * - up to 1171
     - the last results reach the partial-sum store

A slice with 17 RB pairs idles through RB pair 17, so all slices stay in lockstep. In the subband
phase, interval 0 reads the whitened words of RB pair 0, interval 1 + r projects RB pair r with the
chosen hypothesis, and the last result is stored by the end of interval 22.

The top holds the hypothesis of interval n on the ``hyp_`` ports throughout interval n - 1. The result
of the hypothesis projected in interval n is in the partial-sum store by the end of interval n + 4.

Store port schedule
~~~~~~~~~~~~~~~~~~~

``ce_store`` and ``whiten_store`` are single-port SRAMs shared by the datapath and the link. While a job
runs, interval cycles 0 to 3 of every interval are reserved for the datapath in both stores, in both
phases and in the gaps between them. Whitening reads (four estimate words and three factor words),
write-backs (four words) and subband reads (four words) all fall into reserved cycles. A link write is
never placed into a reserved cycle, and the datapath never touches either store outside them. When no
job runs, no cycle is reserved. ``ce_distribute`` in the top applies the same rule to the cycle in
which a beat will reach its store, so a beat released just before a job starts, or at a change of
phase, still lands in a free cycle.

Accumulation
~~~~~~~~~~~~

Each result adds M[0] to M[3] into four words of the partial-sum store. The first RB pair of a sum
writes M[m] in place of reading. In the sweep that is RB pair 0. In the subband phase it is RB pair 0
of the slice and every RB pair whose global index is a multiple of 8. Each update reads the word in
one cycle and writes the sum in the next, with the sum formed from the SRAM's read data in that cycle.
The port alternates reads and writes, so a read never sees a stale word and no forwarding register
is needed. In the sweep the slice pulses ``ps_result`` in the cycle after the fourth write of each result.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - ``ce_link``
     - port registers at the west pins, the 6-entry buffer, the credit register at the pin
   * - ``ce_distribute``
     - tag decode, release into free store cycles, spine register, write bus to the slices
   * - ``job_control``
     - job sequence, interval timing of the top, core-side register decode
   * - ``codebook``
     - hypothesis index and precoder phases, one pipelined broadcast to all slices
   * - ``mi_combine``
     - sums of the eight slices' partial sums, per hypothesis and per subband
   * - ``cqi_select``
     - hypothesis choice, inverse curves (``core_clk`` register copy), CQI table
   * - ``csi_report``
     - report format and the east valid/ready port
   * - ``ahb_regs``
     - AHB-Lite slave on ``fab_clk``
   * - ``core_bridge``
     - request/acknowledge handshake between ``fab_clk`` and ``core_clk``
   * - ``reset_sync``, ``sync_cell``, ``clock_mux``, ``clock_gate``
     - wrappers of the synchronizers, clock-select and clock-gate cells

Job sequence
~~~~~~~~~~~~

#. A write of ``CONTROL`` with ``START`` set starts a job on buffer half ``HALF`` and gives it the next
   job number.
#. The sweep runs 1,168 intervals, and its results settle within 4 more.
#. The top reads addresses 0 to 255 of the eight partial-sum stores in lockstep and forms
   S[h][m], the sum over the slices.
#. The hypothesis h* is the lowest h with the largest max over m of S[h][m].
#. The subband phase runs for h*, and the top reads each slice's slot words and forms S_g[m] for each
   subband g from the slots that the slice touches.
#. The top computes the CQIs, sends the two report beats east, and sets ``DONE``.

CQI
~~~

The inverse curve of modulation m has 16 entries, entry 16m + seg with an 11-bit signed base B'
(bits [10:0]) and a 12-bit unsigned slope S' (bits [23:12]). With k = 7, 8, 9, 9 for m = 0 to 3, an average MI
value A maps to L'_m(A) = B' + ((S' t) >> k), where seg = A >> k and t = A & (2^k - 1), or seg = 15 and
t = 2^k - 1 when A >> k exceeds 15.

The average MI per layer and RB pair is:

* wideband: A_m = (S[h*][m] 478) >> (16 + rank - 1);
* subband g below 17: A_m = S_g[m] >> (3 + rank - 1);
* subband 17: A_m = S_g[m] >> (rank - 1).

CQI c (1 to 15) needs L' at least T[c], with T = -142, -49, 36, 79, 125, 172, 219, 259, 300, 340, 378,
421, 463, 504, 544, and uses modulation 0 for c = 1 to 3, 1 for c = 4 to 6, 2 for c = 7 to 11 and 3 for
c = 12 to 15. The CQI of modulation m is the largest c of that modulation with L'_m(A_m) >= T[c], or 0.
The reported CQI is the largest over the four modulations. The thresholds are SINR values from -6.7 dB
to 25.6 dB.

The differential CQI of subband g is coded from CQI_g - CQI_wideband as 0 for 0, 1 for +1, 2 for +2 or
more, and 3 for -1 or less (3GPP TS 38.214, section 5.2.2.1).

Throughput
~~~~~~~~~~

``FIGURE interval_cycles`` is the steady-state interval of ``u_slice_7`` in the sweep: the cycles from
its first to its last result, divided by the number of results less one. The top counts them from the
slice's ``ps_result`` pulses into ``PERF_RESULTS`` and ``PERF_SPAN``. Its product with
``MAC_COLUMNS`` must not exceed 48.

``FIGURE job_cycles`` runs from the cycle after the ``CONTROL`` write completes on ``core_clk`` to the
cycle in which the second report beat is accepted. Its budget is 1,195 I + 800 cycles (58,160 cycles
or 54.9 us at one column): 1,172 intervals of sweep, 23 of subband phase, and 800 cycles for the
start, the two read-outs, the CQI computation and the report.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 943 ps
     - all datapath logic, the bridge's core side
   * - ``fab_clk``
     - 2,500 ps, asynchronous
     - ``ahb_regs`` and the bridge's bus side
   * - ``scan_clk0`` to ``scan_clk3``
     - 5,000 ps, rising 1,250 ps apart
     - shift only

Every slice has its own clock mux (``scan_enable`` selects ``scan_clk``). The top has one mux for its
``core_clk`` registers and one for its ``fab_clk`` registers, both fed by ``scan_clk0``. ``scan_clk0``
also clocks slices 0 and 7, ``scan_clk1`` slices 1 and 6, ``scan_clk2`` slices 2 and 5 and
``scan_clk3`` slices 3 and 4.

``core_clk`` enters at the centre of the south edge, beside the shift clocks, and ``u_core_clock_mux``
sits at the centre of the spine. From there a trunk of ``BUFx16f`` buffers runs along the spine as a
binary tree of equal branches to 16 strips of about 53 um. Each strip has one tap for its registers
and one for its clock gates, so that the gated registers, which sit one gate and one tree further
down, start their branch as early as the free ones. The tree builder works only below the taps and
the gates. Chains of buffers then delay the early clock gates to the latest gate of their tap, and
the early taps to the latest tap. Each slice clock pin has a ``BUFx12`` driver beside it, fed from
its port by buffers along the spine, and a chain in front of the driver brings the pin to the top's
mean register arrival less the slice's own insertion delay (about 253 ps for ``core_clk`` and 283 ps
for ``scan_clk`` at the slow corner). The balance is measured again on the global routes and on the
extracted wires of the routed top, each time with chains only.

Registers reset synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset.

* ``core_rst_n`` is asserted asynchronously and released through a two-stage synchronizer on
  ``core_clk``. Each slice receives a registered copy.
* ``fab_rst_n`` is the AHB bus reset, released on a ``fab_clk`` edge and timed as a ``fab_clk`` input.
* Each reset is also synchronized into the other clock domain. ``core_bridge`` is held in reset while
  either reset is active.
* In capture mode (``scan_mode`` = 1) every synchronizer output follows its reset pin.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum
     - what it must clear
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - synchronizer (3 cycles), slice copies (2), the core domain (1), and 6 ``fab_clk`` cycles so that
       its copy on ``fab_clk`` (3 cycles) clears the bridge's bus side
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - the bus side (1 cycle), and its copy on ``core_clk`` (3 ``core_clk`` cycles, 2,829 ps, a little
       over one ``fab_clk`` cycle, so the 4 cycles of 10,000 ps cover both)

What each reset clears and what the ports do meanwhile is given in the interface specification.

Test modes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_enable``
     - clocks
   * - functional
     - 0
     - 0
     - ``core_clk``, ``fab_clk``
   * - scan shift
     - 1
     - 1
     - the four shift phases
   * - scan capture
     - 1
     - 0
     - ``core_clk``, ``fab_clk``

There are six scan chains in each slice and six in the top, 54 at the block's ports. Clock gates are
``ICGx1_ASAP7_75t_R`` with ``SE`` on ``scan_enable``. The clock muxes are plain multiplexers, so the
tester must hold ``core_clk``, ``fab_clk`` and all four shift clocks low from before ``scan_enable``
changes until it has settled at every mux. Some shift phase is high at every instant of a free-running
shift, so the shift clocks must be stopped for the change, not only the functional clocks.

The chains are stitched by location after global placement. Each level's scan flops are split by
x into six strips of equal count, and each strip becomes the chain of the ``scan_in`` pin nearest to
it, ordered from that pin to the nearest flop left at each step. The kit's scan flop
(``SDFHx1`` to ``SDFHx3``) has only an inverting output, so every stage inverts and a chain of odd
length returns its input inverted. Within a chain, the flops of one clock root (the clock mux that
drives them) come before those of the next, and a lockup latch (``DLLx1_ASAP7_75t_R``, clocked by
the stage before it) stands at each change. In a slice every flop hangs below ``u_clock_mux``, so
its chains need no lockup. In the top, chain k (``scan_in[48 + k]``) always ends on
``u_cqi_select/g_curve[k].entry[0]``, a ``core_clk`` register behind ``u_core_clock_mux``, so its
``scan_out`` is driven from the same register in every layout and from no other clock domain. That
register is moved to the end after stitching, and a chain that reaches ``u_fab_clock_mux`` registers
takes a lockup at each change of clock root, two where it passes from the core registers to the bus
registers and back. A chain never ends on the first stage of a synchronizer. The placement stage writes each level's chains, stage by stage, to
``scan_chains.tsv`` beside its database, and that file is part of the hand-off.

Floorplan
---------

The slice is drawn once, with its pins on the south edge, and placed R0 in the north row and MX in the
south row, so that each slice's pins face the spine. No macro is rotated by 90 degrees, because the
poly and fin direction of a macro must match that of the standard cells.

.. list-table:: Slice macros
   :header-rows: 1

   * - macro
     - size (um)
     - place
     - orientation
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - west edge
     - MY, pins east
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - north edge, east of the estimate store
     - MY
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - east edge
     - R0, pins west
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - east edge
     - R0, pins west

The datapath runs west to east between the macros, and each macro keeps at least 10 um of standard
cells in front of its pins for hold buffers. Pins lie on the south edge in data-flow order: ``ce_`` at
the west end, ``hyp_`` and ``job_`` in the middle, ``mi_`` and ``ps_`` at the east end, clocks and test
in the centre. Routing uses M1 to M6, with power straps on M5 and M6 and the M6 straps as the slice's
supply pins.

The 84 um macro sets the slice height to about 92 um. The width follows from 53% utilization of
standard cells and macros at the first synthesis. With about 60,000 cells (7,014 um2 of standard
cells and 2,205 um2 of macros) that gives a core of 193.5 x 89.9 um and a die of 195.7 x 92.1 um, an
aspect of 2.13, close to the required 2:1. The plan's estimate of 24,000 cells would have made the
slice only 1.25 to 1.5 times as wide as tall. The top is then about 847 x 227 um.

The top has two rows of four slices mirrored about a horizontal spine of 40 um, with 10 um
channels between slices. The slices route up to M6, so every east-west wire of the top runs in the
spine on M2, M4 and M6. A spine of 24 um, the first estimate, gave about 1,010 horizontal tracks
after the router's reserves (half of M2, four fifths of M4 and M6). Global routing used all 30 of its
extra iterations to clear the overflow there, and the first detailed routing pass left 16,077
markers, most of them in the spine. At 40 um the spine gives about 1,690 tracks. A west strip of about 15 um holds ``ce_link`` at the ``ce_`` pins, and an east
strip holds ``csi_report``. ``codebook``, ``mi_combine``, ``cqi_select``, ``ahb_regs`` and
``core_bridge`` sit at the centre of the spine. Signals route on M1 to M7. M8 and M9 carry a power mesh
fed only at VDD and VSS bumps on a 50 um checkerboard over the whole block, each bump taken as a 16 um
square.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - west input
     - 943 - 613 - 30 = 300 ps from pin to the port registers, which sit at the pins
   * - link latency
     - 5 cycles from the pin to the store write without contention: port register, buffer output,
       spine register, slice input register, SRAM write
   * - static IR drop
     - 2.4% at the simulated power (3% at 1.25 times), of which the top has 2.1% and a slice 0.3%
   * - SRAM power for IR
     - 2.5 mW per 256x128 and 1.0 mW per smaller macro in the functional workload, 0.1 mW each in shift
   * - threshold voltage
     - SLVT at most 35% of cells at each level and overall
   * - hold buffers
     - under 10% of standard-cell area at each level
   * - scan
     - 6 chains per slice and 6 in the top, each within 5% of the longest at its level, a lockup latch
       (``DLLx1_ASAP7_75t_R``) wherever a chain changes clock or phase
