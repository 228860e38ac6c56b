Figueres-CQI interface specification
====================================

This document gives everything that you see at the ports of ``cqi_top`` and ``cqi_slice``: the
signals, the link, bus and report protocols, the registers, and the outcome wherever two requests can
meet on one address or resource. The function behind them is in the Figueres-CQI specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``core_clk``
     - in
     -
     - datapath clock, 943 ps. Its pin is at the centre of the south edge, beside the shift clocks
   * - ``core_rst_n``
     - in
     - async assert
     - core reset, active low
   * - ``ce_valid``
     - in
     - ``core_clk``
     - a link beat is present
   * - ``ce_tag[15:0]``
     - in
     - ``core_clk``
     - beat address (see below)
   * - ``ce_data[127:0]``
     - in
     - ``core_clk``
     - beat data
   * - ``ce_credit``
     - out
     - ``core_clk``
     - one credit returned per cycle high
   * - ``csi_valid``
     - out
     - ``core_clk``
     - a report beat is present
   * - ``csi_data[63:0]``
     - out
     - ``core_clk``
     - report beat
   * - ``csi_ready``
     - in
     - ``core_clk``
     - the encoder takes the beat
   * - ``fab_clk``
     - in
     -
     - bus clock, 2,500 ps, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - ``fab_clk``
     - bus reset, active low
   * - ``ahb_*``
     - in/out
     - ``fab_clk``
     - AHB-Lite slave (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hmastlock``, ``hwdata``, ``hready`` in; ``hreadyout``, ``hrdata``, ``hresp`` out)
   * - ``ahb_irq``
     - out
     - ``fab_clk``
     - interrupt, level, active high
   * - ``scan_in[53:0]``, ``scan_out[53:0]``
     - in, out
     - shift phase
     - chain k of slice s on bit 6s + k, the top's chains on bits 48 to 53
   * - ``scan_enable``
     - in
     - static
     - shift, and the select of every clock mux
   * - ``scan_mode``
     - in
     - static
     - test mode: synchronizers follow their reset pins
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     -
     - shift phases, 5,000 ps, rising at 0, 1,250, 2,500 and 3,750 ps

Every port has a driving cell of ``BUFx4_ASAP7_75t_R`` and every output a load of 4 fF for timing.
``hburst``, ``hprot`` and ``hmastlock`` are accepted and ignored.

Channel-estimate link
---------------------

A beat is taken in every cycle in which ``ce_valid`` is high. The estimator may send a beat only while
it holds a credit, and every beat costs one credit. The estimator holds six credits at most.

.. list-table:: ``ce_tag``
   :header-rows: 1

   * - bits
     - field
     - values
   * - 15
     - kind
     - 0 estimate, 1 factor
   * - 14
     - half
     - buffer half of the stores
   * - 13:11
     - slice
     - 0 to 7
   * - 10:6
     - pair
     - RB pair within the slice, 0 to 16 (0 to 17 in slice 7)
   * - 5:4
     - word
     - 0 to 3 for an estimate, 0 to 2 for a factor
   * - 3:0
     - reserved
     - must be 0

An estimate beat carries one 128-bit estimate word, so an RB pair takes four beats. A factor beat
carries one 64-bit factor word in ``ce_data[63:0]`` and ignores ``ce_data[127:64]``, so an RB pair takes
three beats. The word layouts are given in the specification. A beat with a pair above 17, or a factor
beat with word 3, is dropped, and its credit is returned. A dropped beat writes nothing in either half,
and leaves the buffer in its turn, even in a reserved cycle.

Beats may arrive in any order, and a later beat to the same word overwrites an earlier one. Every job
needs all seven beats of every RB pair in its half, loaded after the previous job on that half ended,
because the sweep whitens the estimates in place. A beat is loaded once its credit has returned, so
``START`` must follow the last credit of its half. The estimator must not write the half that a running
job uses. A beat into that half is written, and the job's report is then undefined.

Latency
~~~~~~~

The block returns a credit in the cycle after the beat leaves the 6-entry buffer. Without contention a
beat taken at the pins at edge 1 leaves the buffer at edge 3, so ``ce_credit`` is high between edges 3
and 4, and the beat is written into its store at edge 5, for estimate and factor beats alike. A beat to
be stored waits in the buffer while its store cycle would be reserved for the datapath (interval cycles
0 to 3 while a job runs) or while an earlier beat waits. The buffer releases at most one beat per
cycle, in arrival order.

Credits after reset
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` clears the estimator's credit count as well as the block (an integration requirement).
After the release of ``core_rst_n`` the block raises ``ce_credit`` for six consecutive cycles, from the
14th rising edge of ``core_clk`` after the release at the pin, or from the 15th when the release meets
an edge. This count holds in functional mode. In capture mode the reset synchronizers follow their
pins, so the credits come two edges earlier. The estimator must count credits from the 12th rising edge
after the release at the latest. This leaves one cycle for the block's synchronizer and one for the
estimator's.

CSI report
----------

A report has two 64-bit beats on ``csi_data``, beat 0 first. A beat is taken at a rising edge where
``csi_valid`` and ``csi_ready`` are both high. ``csi_valid`` and ``csi_data`` stay constant until the
beat is taken. ``csi_ready`` may change at any time and may be held low for any number of cycles.

.. list-table:: Report beat 0
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - wideband CQI, 0 to 15
   * - 4
     - rank indicator: 0 for rank 1, 1 for rank 2
   * - 7:5
     - i1,1 (l)
   * - 8
     - i1,3 (0 at rank 1)
   * - 10:9
     - i2 (n at rank 1 is two bits; at rank 2 bit 9 is n and bit 10 is 0)
   * - 16:11
     - hypothesis index h*
   * - 31:17
     - 0
   * - 47:32
     - job number, counted from 0 after ``core_rst_n``
   * - 63:48
     - 0

Beat 1 holds the differential CQI of subband g at bits [2g + 1 : 2g] for g = 0 to 17. Bits 63:36 are 0.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:0]`` and ignores the upper bits. It takes a transfer when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are high. Only word transfers
(``ahb_hsize`` = 2) at word-aligned addresses are supported. IDLE and BUSY transfers get a zero-wait
OKAY response.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - side
     - description
   * - 0x000
     - ``ID``
     - R
     - bus
     - 0xC0510000 + ``MAC_COLUMNS``
   * - 0x004
     - ``CONTROL``
     - W
     - core
     - bit 0 ``START``, bit 1 ``HALF``. Reads return 0
   * - 0x008
     - ``STATUS``
     - R, W1C
     - bus
     - bit 0 ``BUSY``, bit 1 ``DONE`` (write 1 to clear), bit 2 ``CORE_READY``. ``START`` does not clear
       ``DONE``. A write of 1 to ``DONE`` in the cycle in which ``DONE`` is set leaves it set
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - bus
     - bit 0: ``ahb_irq`` = ``DONE`` and this bit
   * - 0x010 to 0x01C
     - ``REPORT_0`` to ``REPORT_3``
     - R
     - core
     - the last report: beat 0 bits 31:0, beat 0 bits 63:32, beat 1 bits 31:0, beat 1 bits 63:32
   * - 0x020
     - ``PERF_RESULTS``
     - R
     - core
     - results of ``u_slice_7`` in the sweep. Reads 0 after ``core_rst_n``, is cleared when a job
       starts and counts during its sweep
   * - 0x024
     - ``PERF_SPAN``
     - R
     - core
     - cycles from the first to the last of those results, cleared and counted like ``PERF_RESULTS``
   * - 0x028
     - ``SWEEP_TOTAL``
     - R
     - core
     - sum of all 256 S[h][m] of the last sweep, modulo 2^32
   * - 0x02C
     - ``SUBBAND_TOTAL``
     - R
     - core
     - sum of all S_g[m] of the last subband phase (18 subbands, 4 modulations), modulo 2^32
   * - 0x100 to 0x1FC
     - ``MI_CURVE[0..63]``
     - W
     - core
     - forward MI curve entry (bits 27:0), written into all eight slices. Reads return 0
   * - 0x200 to 0x2FC
     - ``INVERSE_CURVE[0..63]``
     - RW
     - core
     - inverse curve entry (bits 23:0). Bits 31:24 read as 0

Undefined register bits read as 0. ``SWEEP_TOTAL`` and ``SUBBAND_TOTAL`` change with almost any word of
the estimates and factors, so a test can check that every word reached its store. Each holds its value
until the next job's read-out of its phase starts, shows a running sum during that read-out, and holds
the final sum from the end of the read-out. Both are 0 after ``core_rst_n``. ``BUSY`` is set while a
job runs. It is copied from ``core_clk`` and can lag the job by up to three ``fab_clk`` cycles. It
passes its own synchronizer, two stages against ``DONE``'s three and a register, so it can fall up to
two ``fab_clk`` cycles before ``DONE`` is set, and a ``STATUS`` read at the end of a job can show both
at 0. Wait for ``DONE`` or the interrupt rather than for ``BUSY`` to fall.

``DONE`` and ``ahb_irq`` are set at the 4th rising edge of ``fab_clk`` after the ``core_clk`` edge that
follows the taking of report beat 1, or at the 5th when that edge meets a ``fab_clk`` edge.

Responses
~~~~~~~~~

Registers on the bus side answer with zero wait states, and so do the ERRORs decided on the bus side
(address, size, alignment and ``CORE_READY`` = 0), whose two ERROR cycles follow the address phase at
once. A transfer to a core-side register holds ``ahb_hreadyout`` low while ``core_bridge`` carries it
to ``core_clk`` and back. It takes up to 12 ``fab_clk`` cycles, counting every cycle with
``ahb_hreadyout`` low, the first ERROR cycle included. The write has taken effect on ``core_clk`` when
the response ends.

A two-cycle ERROR response is given to:

* any address not in the map, and any transfer with another size or an unaligned address;
* a write of ``CONTROL`` with ``START`` set while a job runs (the running job is not disturbed);
* a write of ``MI_CURVE`` or ``INVERSE_CURVE`` while a job runs (nothing is written);
* a core-side transfer whose address phase sees ``CORE_READY`` = 0, and a core-side transfer that is
  still in progress at the 4th ``fab_clk`` edge after ``core_rst_n`` is asserted. One that completes
  earlier is answered OKAY.

Writes of ``CONTROL`` with ``START`` clear, and reads of the core-side registers, are answered OKAY at
any time outside core reset. Writes to read-only registers are ignored and answered OKAY. A read that
follows a write to the same register returns the written value.

Because the bus is in order and a curve write completes only after it has been issued to all slices
and to ``cqi_select``, a job that starts after an OKAY curve write always uses the new entry. A job
never sees a curve change, because curve writes are refused while it runs. A ``START`` or curve write
that meets the end of a job is refused or taken. One issued after ``DONE`` is visible is taken.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` alone
     - The job, the link buffer, the credits, the slices' control and the report are cleared. A running
       job ends without a report and without ``DONE``, and its half must be loaded again, because its
       sweep may have whitened part of it. Beats in flight are lost, and the estimator's
       count is cleared with them. The SRAMs and the inverse curves keep their contents. A report cut by
       the reset is not completed. The bus side keeps running, and core-side transfers get ERROR until
       ``CORE_READY`` is 1 again. A core-side write answered ERROR because of the reset may have taken
       effect.
   * - ``fab_rst_n`` alone
     - ``IRQ_ENABLE`` and ``DONE`` are cleared and ``ahb_irq`` falls. A running job continues and sends
       its report, and its ``DONE`` is set only if it ends after the bus side has left reset. A bridge
       transfer in flight is abandoned, and its write either took effect on ``core_clk`` or did not.
   * - both together
     - Everything above. The block is idle when both are released.

From the third ``core_clk`` edge after ``core_rst_n`` falls until its release, ``ce_credit`` and
``csi_valid`` are low and link beats are ignored, because the reset reaches the core through its
synchronizer. ``CORE_READY`` is 1 again from the second ``fab_clk`` edge after the release of
``core_rst_n``, or the third when the release meets an edge. The bus side resets synchronously, so from
the first ``fab_clk`` edge at which ``fab_rst_n`` is low until its release, ``ahb_hreadyout`` is high
and ``ahb_hresp`` and ``ahb_irq`` are low. A transfer in the first ``fab_clk`` cycle after the release
of ``fab_rst_n`` is taken. The minimum lengths of both resets are given in the specification.

Slice ports
-----------

The slice's ports face the spine. Every input is registered inside the slice, and
``ps_data`` and ``ps_result`` leave from registers. In the table, cycle c is the cycle in which the
request is at the slice's pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock, and a registered synchronous copy of the top's core reset
   * - ``ce_write``, ``ce_kind``, ``ce_half``, ``ce_pair[4:0]``, ``ce_word[1:0]``, ``ce_data[127:0]``
     - in
     - a store write in cycle c is written at the end of cycle c + 1. The top places it outside
       reserved cycles
   * - ``hyp_index[5:0]``, ``hyp_rank2``, ``hyp_phase[23:0]``
     - in
     - the hypothesis of the next interval. ``hyp_phase`` holds the phases of layer 0 ports 0 to 3 in
       bits [11:0] and of layer 1 in bits [23:12], three bits each
   * - ``job_start``, ``job_subband``, ``job_half``
     - in
     - a one-cycle start of the sweep (``job_subband`` = 0) or of the subband phase (1) on a buffer half
   * - ``job_slice[2:0]``
     - in
     - the slice's index, tied in the top
   * - ``mi_write``, ``mi_addr[5:0]``, ``mi_data[27:0]``
     - in
     - a curve write in cycle c is written at the end of cycle c + 1. Only while no job runs
   * - ``ps_read``, ``ps_addr[7:0]``
     - in
     - a partial-sum read in cycle c. Only while no result is being accumulated
   * - ``ps_data[31:0]``
     - out
     - the word read in cycle c, in cycle c + 3
   * - ``ps_result``
     - out
     - pulses once for each sweep result, in the cycle after its last write
   * - ``scan_clk``, ``scan_enable``, ``scan_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - test; the RTL ties ``scan_out`` low, and the netlist after placement drives it from the chains

Each slice port has a driving cell of ``BUFx2_ASAP7_75t_R`` and a load of 2 fF for timing.
