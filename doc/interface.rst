===================
Lienz-SCD interface
===================

Lienz-SCD presents four interfaces and a pass-through. Soft bits arrive on the
LLR stream and reports leave on the report stream, both on ``core_clk``.
Software configures the block through an AXI4-Lite slave on ``reg_clk``. The
neighbour's 192-bit bus passes from west to east in exactly two cycles. This
page gives everything that is seen at these ports, and the testbench is written
from it together with the plan, which holds the decoding rules.

Ports
=====

Budgets are the external delays in the functional mode, as a share of the
period that the outside world uses. Every port is modelled as driven by
``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 30 8

   * - Port
     - Dir
     - Width
     - Clock
     - External budget
     - Edge
   * - ``core_clk``
     - in
     - 1
     -
     - 1.176 ns period
     - south
   * - ``reg_clk``
     - in
     - 1
     -
     - 2.352 ns period, from ``core_clk`` divided by 2
     - south
   * - ``core_rst_n``
     - in
     - 1
     - async
     - none, synchronized inside
     - south
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - none, synchronized inside
     - south
   * - ``llr_valid``
     - in
     - 1
     - core
     - 530 ps input
     - west
   * - ``llr_ready``
     - out
     - 1
     - core
     - 530 ps output
     - west
   * - ``llr_data``
     - in
     - 48
     - core
     - 530 ps input
     - west
   * - ``llr_stage``
     - in
     - 1
     - core
     - 530 ps input
     - west
   * - ``llr_cand``
     - in
     - 5
     - core
     - 530 ps input
     - west
   * - ``llr_last``
     - in
     - 1
     - core
     - 530 ps input
     - west
   * - ``bus_in_valid``
     - in
     - 1
     - core
     - 640 ps input
     - west
   * - ``bus_in_data``
     - in
     - 192
     - core
     - 640 ps input
     - west
   * - ``bus_out_valid``
     - out
     - 1
     - core
     - 470 ps output
     - east
   * - ``bus_out_data``
     - out
     - 192
     - core
     - 470 ps output
     - east
   * - ``rpt_valid``
     - out
     - 1
     - core
     - 590 ps output
     - south
   * - ``rpt_ready``
     - in
     - 1
     - core
     - 590 ps input
     - south
   * - ``rpt_data``
     - out
     - 64
     - core
     - 590 ps output
     - south
   * - ``rpt_last``
     - out
     - 1
     - core
     - 590 ps output
     - south
   * - ``axi_awvalid``, ``axi_awaddr[11:0]``
     - in
     - 1, 12
     - reg
     - 1,180 ps input
     - south
   * - ``axi_awready``
     - out
     - 1
     - reg
     - 1,180 ps output
     - south
   * - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in
     - 1, 32, 4
     - reg
     - 1,180 ps input
     - south
   * - ``axi_wready``
     - out
     - 1
     - reg
     - 1,180 ps output
     - south
   * - ``axi_bvalid``, ``axi_bresp[1:0]``
     - out
     - 1, 2
     - reg
     - 1,180 ps output
     - south
   * - ``axi_bready``
     - in
     - 1
     - reg
     - 1,180 ps input
     - south
   * - ``axi_arvalid``, ``axi_araddr[11:0]``
     - in
     - 1, 12
     - reg
     - 1,180 ps input
     - south
   * - ``axi_arready``
     - out
     - 1
     - reg
     - 1,180 ps output
     - south
   * - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out
     - 1, 32, 2
     - reg
     - 1,180 ps output
     - south
   * - ``axi_rready``
     - in
     - 1
     - reg
     - 1,180 ps input
     - south
   * - ``scan_en``
     - in
     - 1
     - both
     - 2.0 ns input in shift mode, static in functional mode
     - south
   * - ``scan_in``
     - in
     - 16
     - both
     - 2.0 ns input, shift mode only
     - south
   * - ``scan_out``
     - out
     - 16
     - both
     - 2.0 ns output, shift mode only
     - south

LLR stream
==========

A beat transfers on a rising ``core_clk`` edge at which ``llr_valid`` and
``llr_ready`` are both high. Once ``llr_valid`` is high it stays high, and
``llr_data``, ``llr_stage``, ``llr_cand`` and ``llr_last`` stay stable, until
the beat transfers. The source must not wait for ``llr_ready`` before raising
``llr_valid``. ``llr_ready`` can drop in any cycle, for example while rate
recovery is busy with a read-modify-write, so a test must not expect a fixed
pattern.

A codeword is the run of beats from a first beat to the beat with ``llr_last``
set. The first beat after a core reset and the beat after every ``llr_last`` is
a first beat. ``llr_stage`` (0 first stage, 1 second stage) and ``llr_cand``
are read on the first beat only.

``llr_data`` holds eight LLRs, LLR i of the beat at bits [6i+5:6i]. Beat b of
a codeword carries the coded bits f_{8b} to f_{8b+7}. Each LLR is 6-bit two's
complement, and a positive value means that 0 is the more likely bit.

The block knows E from the active ``POOL_E1`` for a first stage and from the
candidate's stored parameters (E2) for a second stage. A codeword normally has
ceil(E/8) beats, and LLRs at index E and above in its last beat are ignored.

* If ``llr_last`` comes before beat ceil(E/8), the missing LLRs count as 0 and
  the report has ``len_err`` set.
* If ceil(E/8) beats pass without ``llr_last``, the following beats are
  accepted and discarded up to ``llr_last``, and the report has ``len_err``
  set.

The beat that carries ``llr_last`` is accepted only when the decoder is idle
and no other complete buffer is waiting for it. Earlier beats fill the idle
channel buffer while another codeword decodes. A dropped codeword (see the
plan, section Field extraction and second-stage parameters) is accepted beat
by beat up to ``llr_last``, never waits for the decoder, and gets no report.

Latency
-------

The latency of a codeword is the number of ``core_clk`` cycles from the edge
that accepts its last beat to the edge that transfers the first word of its
report, measured with ``rpt_ready`` held high.

.. list-table::
   :header-rows: 1

   * - Codeword
     - Limit
   * - N up to 512 (report field n up to 9)
     - 1,900 cycles
   * - N = 1,024 (n = 10, second stage with ``POOL_CODING.sci2_nmax10``)
     - 3,900 cycles

The limits apply to every codeword without ``len_err``. A codeword whose
``llr_last`` comes early can have its last beat accepted before the decoder is
free, so its latency is not bounded.

A codeword that queues behind others, or whose report meets ``rpt_ready`` low,
reports later. That cycle is still fixed by the port events (the cycle in which
each beat is accepted, ``rpt_ready`` on every edge and the transfer cycles of
the earlier reports), and the plan gives it in section Decode latency.

Reports
=======

A word transfers on a rising ``core_clk`` edge at which ``rpt_valid`` and
``rpt_ready`` are both high. Once ``rpt_valid`` is high it stays high, with
``rpt_data`` and ``rpt_last`` stable, until the word transfers. Every report is
exactly two words, and ``rpt_last`` is set on the second. The second word can
follow the first after idle cycles, so the receiver must accept a gap.

Reports leave in the order of their codewords' first beats. A dropped codeword
leaves no report. The report queue holds at least two reports. While it is full
the decoder holds its result, the next codeword still fills the idle buffer,
and its last beat waits as above. Back-pressure therefore loses nothing and
reorders nothing.

Word 0 is the header.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Value
   * - [63:62]
     - stage
     - 0 first stage, 1 second stage
   * - [61:57]
     - cand
     - ``llr_cand`` of the codeword
   * - [56:52]
     - subchannel
     - ``CAND[cand].subchannel`` of the active set at the capture
   * - [51]
     - crc_ok
     - 1 when a path passed CRC
   * - [50]
     - len_err
     - 1 when ``llr_last`` came early or late
   * - [49:38]
     - metric
     - path metric of the result (plan, section Decoder arithmetic)
   * - [37:31]
     - A
     - payload length in bits (A1, 35 or 48)
   * - [30:27]
     - n
     - log2 N, from 5 to 10
   * - [26:25]
     - sci2_format
     - 2nd-stage SCI format field (0 = 2-A, 1 = 2-B, 2 = 2-C, 3 = reserved)
   * - [24:23]
     - beta_idx
     - Beta_offset indicator
   * - [22]
     - dmrs
     - number of DMRS ports minus 1
   * - [21:17]
     - mcs
     - modulation and coding scheme
   * - [16]
     - sci2_valid
     - 1 when second-stage parameters were stored for the candidate
   * - [15:13]
     - reserved
     - 0
   * - [12:0]
     - e2
     - E2 of the second stage, 0 when ``sci2_valid`` is 0

Bits [26:0] are filled only for a first stage with ``crc_ok`` = 1, and are 0
otherwise. Word 1 holds the payload, a_0 at bit 63 down to a_{A-1} at bit
64 - A, with zeros below. It is all zero when ``crc_ok`` is 0.

For example, take a first stage of candidate 4 on subchannel 9 that passes
CRC with A1 = 32, N = 512 and metric 17, and carries format 2-A, beta_idx 1,
one DMRS port and MCS 6. With ``beta8[1]`` = 28, ``RATE[6]`` = 120 and a large
RE limit, E2 = 1,764 (see the plan's second-stage example). Its header is
0x0898_0450_488D_06E4.

Through-bus
===========

``bus_out_valid`` and ``bus_out_data`` in cycle t+2 equal ``bus_in_valid`` and
``bus_in_data`` in cycle t. The two stages have no reset and no enable, and the
data moves whatever the valid bit says. The latency stays exactly two cycles
through a reset of either domain. After power-up ``bus_out_valid`` is defined
two cycles after ``bus_in_valid`` is.

AXI4-Lite registers
===================

The slave follows the AXI4-Lite protocol on ``reg_clk`` with a 12-bit byte
address and 32-bit data. Address bits [1:0] are ignored. Every response is
OKAY. Unmapped addresses read 0 and ignore writes, and writes to read-only
registers are ignored. The byte strobes are honoured per byte on RW registers,
except on the counters, which take only a write with all four strobes set.

A write needs both AW and W. The slave takes each of them as it comes, in the
same cycle or apart and in either order, and performs the write on the next
``reg_clk`` edge, the one that raises ``axi_bvalid``. One write and one read
are outstanding at most, so a new AW or W is taken only after the B response
has transferred, and a new AR only after the R response has transferred. A
read whose AR is taken on the same edge as the later of a write's AW and W
returns the old value, and a read taken on any later edge returns the new one.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 16 44

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - see below
     - block identifier and list size
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - enable and command pulses
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - busy, report hold-back
   * - 0x00C
     - ``REVISION``
     - RO
     - see below
     - metal revision
   * - 0x010
     - ``CNT_DECODED``
     - RW, preset
     - 0
     - reports made
   * - 0x014
     - ``CNT_CRC_FAIL``
     - RW, preset
     - 0
     - reports with ``crc_ok`` = 0
   * - 0x018
     - ``CNT_DROPPED``
     - RW, preset
     - 0
     - codewords dropped
   * - 0x01C
     - ``CNT_LEN_ERR``
     - RW, preset
     - 0
     - reports with ``len_err`` = 1
   * - 0x020
     - ``POOL_E1``
     - RW, shadow
     - 0
     - first-stage E
   * - 0x024
     - ``POOL_WIDTHS``
     - RW, shadow
     - 0
     - SCI format 1-A field widths
   * - 0x028
     - ``POOL_BETA``
     - RW, shadow
     - 0
     - four beta offsets
   * - 0x02C
     - ``POOL_SCI2_RE``
     - RW, shadow
     - 0
     - second-stage RE limit
   * - 0x030
     - ``POOL_CODING``
     - RW, shadow
     - 0
     - second-stage mother code limit
   * - 0x080 + 4m
     - ``RATE[m]``, m = 0 to 31
     - RW, shadow
     - 0
     - code rate of MCS m
   * - 0x100 + 4c
     - ``CAND[c]``, c = 0 to 26
     - RW, shadow
     - 0
     - candidate list entry

Bits that no table below names read 0 and ignore writes.

.. list-table:: ID (0x000)
   :header-rows: 1
   :widths: 10 14 14 62

   * - Bits
     - Field
     - Access
     - Meaning
   * - [31:4]
     - identifier
     - RO
     - 0x5CD0_010 in every revision
   * - [3:0]
     - list_size
     - RO
     - list size of the macro in revisions 1 and 2, and 0 in revision 0

The register map has three revisions. Revision 0 is that of releases 1.0 to
1.1.1. Revision 1 came with release 1.2, the first ECO, and differs from it in
``ID`` alone. Revision 2 came with release 1.5 and exists only in
``lienz_scd_950`` revision B with ECO 2, the metal-only change made on the
spare cells of the speed grade's revision B layout. It adds ``REVISION`` and
``STATUS.rpt_held`` and keeps ``ID`` as it was. The 850 MHz macros and the
grade's base layout (``lienz_scd_950`` and its revision B without ECO 2) stay
at revision 1. The derivative ``lienz_scd_l8`` exists from release 1.1 on, and
the speed grade from release 1.4 on.

.. list-table:: Register map revisions
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Revision
     - Releases
     - ``ID``, list size 7 (``lienz_scd``, ``lienz_scd_950``)
     - ``ID``, list size 8 (``lienz_scd_l8``)
     - ``REVISION``
   * - 0
     - 1.0 to 1.1.1
     - 0x5CD0_0100
     - 0x5CD0_0100
     - 0
   * - 1
     - 1.2 and later
     - 0x5CD0_0107
     - 0x5CD0_0108
     - 0
   * - 2
     - 1.5, ``lienz_scd_950`` revision B with ECO 2 only
     - 0x5CD0_0107
     - not made
     - 1

.. list-table:: REVISION (0x00C)
   :header-rows: 1
   :widths: 10 14 14 62

   * - Bits
     - Field
     - Access
     - Meaning
   * - [3:0]
     - metal
     - RO
     - metal revision of the layout, 1 with ECO 2

``REVISION`` counts metal-only changes to a base layout, and it is not the
register map revision. Every build before ECO 2 leaves offset 0x00C unmapped,
so it reads 0 there, which is metal revision 0. Software that needs
``STATUS.rpt_held`` checks for a value of 1 or more first.

.. list-table:: CTRL (0x004)
   :header-rows: 1
   :widths: 10 14 14 62

   * - Bits
     - Field
     - Access
     - Meaning
   * - [0]
     - enable
     - RW
     - decoding enabled, captured with each codeword's configuration
   * - [1]
     - commit
     - W1, reads 0
     - copies every shadow register to the active set on one ``reg_clk`` edge
   * - [2]
     - clear
     - W1, reads 0
     - clears the four counters. A clear written while the core is in reset
       is dropped, because that reset clears the counters anyway.

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 10 14 14 62

   * - Bits
     - Field
     - Access
     - Meaning
   * - [0]
     - busy
     - RO
     - 1 while a first beat waits to be taken up, a descriptor is being
       computed, a channel buffer is being filled, a codeword is being
       decoded, a result is being processed,
       or a report is queued or being sent. A dropped codeword keeps it set
       only until the drop is decided, and its remaining beats do not.
   * - [1]
     - rpt_held
     - W1C, sticky (revision 2)
     - 1 once a finished result has waited because the report queue was
       full, until software clears it. In revisions 0 and 1 the bit reads 0
       and ignores writes.

``rpt_held`` tells software that the report receiver has held the decoder
back. The report queue has room for two reports, and a report leaves its
place on the edge that transfers its header. The bit is set on every
``core_clk`` edge at which the decoder offers a finished result that cannot be
taken because the queue holds two reports. A receiver that raises
``rpt_ready`` up to one cycle after ``rpt_valid`` never fills the queue, so it
never sets the bit. A receiver that holds ``rpt_ready`` low from before the
first of three codewords (none of them dropped) is decoded sets it while the
third result waits. A result that waits only for the sequencer to finish the
previous one does not set it.

Writing 1 to bit 1 with byte strobe 0 set clears the bit. Writing 0, or a
write with strobe 0 clear, leaves it as it is, and the other bits of
``STATUS`` ignore writes. The clear crosses to the core as ``CTRL.clear``
does (a ``reg_clk`` toggle that the core edge-detects) and takes effect on the
``core_clk`` edge that follows the ``reg_clk`` edge on which the register file
performs the write, so the timing rule of the register file holds. A read whose
AR is taken on the same edge as the later of the write's AW and W returns the
bit before the clear, and a read taken on any later edge returns the bit after
it. A set on the edge where the clear takes effect wins, so the bit stays 1 and
no hold-back is lost. A clear written while the core is in reset is dropped,
as is one whose write is performed on the ``reg_clk`` edge at which the core's
synchronized reset ends. A core reset clears the bit. A reset of the register
domain alone leaves it as it is and makes no false clear, and ``CTRL.clear``
leaves it alone. Like ``busy``, the bit is read as a level from the core.

A driver can, for example, read ``STATUS`` at the end of each slot, count the
slot as one in which back-pressure delayed decoding when ``rpt_held`` reads 1,
and then write 0x0000_0002 to ``STATUS`` to clear the bit. Its running totals
in the counters are kept, because only ``CTRL.clear`` resets those. A bit that
comes back slot after slot points at a receiver that is too slow for the
slot's reports.

The counters are 32 bits and saturate at 0xFFFF_FFFF. A core reset or
``CTRL.clear`` sets them to 0. They are read as levels from the core, so a
test reads them once the stream has ended and ``STATUS.busy`` reads 0. While
traffic runs, a read may or may not include codewords in flight.

A write to a counter with all four byte strobes set presets that counter to
the written value, and a write with any strobe clear is ignored. The preset is
how software and tests reach saturation without billions of events. It crosses
to the core as the clear does and takes effect on the ``core_clk`` edge that
follows the ``reg_clk`` edge on which the register file performs the write, so
the timing rule of the register file holds. A read whose AR is taken on the
same edge as the later of the write's AW and W returns the count before the
preset, and a read taken on any later edge returns the preset value plus the
events counted since. For example, a write of 0xFFFF_FFFD to
``CNT_DROPPED`` followed by three drops reads 0xFFFF_FFFF, and so does a write
of 0xFFFF_FFFF followed by one more drop.

.. list-table:: Pool registers
   :header-rows: 1
   :widths: 20 12 18 50

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``POOL_E1``
     - [12:0]
     - e1
     - E of every first-stage codeword
   * - ``POOL_WIDTHS``
     - [3:0]
     - w_freq
     - frequency resource assignment
   * -
     - [7:4]
     - w_time
     - time resource assignment
   * -
     - [10:8]
     - w_period
     - resource reservation period
   * -
     - [13:12]
     - w_dmrs
     - DMRS pattern
   * -
     - [17:16]
     - w_addmcs
     - additional MCS table indicator
   * -
     - [20]
     - w_psfch
     - PSFCH overhead indication
   * -
     - [26:24]
     - w_reserved
     - reserved bits
   * -
     - [28]
     - w_conflict
     - conflict information receiver flag
   * - ``POOL_BETA``
     - [8i+7:8i]
     - beta8[i]
     - beta offset times 8 for Beta_offset indicator i = 0 to 3
   * - ``POOL_SCI2_RE``
     - [15:0]
     - sci2_max_re
     - upper bound on Q' of the second stage
   * - ``POOL_CODING``
     - [0]
     - sci2_nmax10
     - 1 codes the second stage with n_max = 10 (N up to 1,024). 0 keeps
       n_max = 9 as TS 38.212 clause 7.3.3 gives. The first stage always uses
       n_max = 9.
   * - ``RATE[m]``
     - [9:0]
     - rate1024
     - code rate times 1,024 for MCS m
   * - ``CAND[c]``
     - [0]
     - enable
     - candidate c is decoded
   * -
     - [12:8]
     - subchannel
     - reported in the header of candidate c

The pool, ``RATE`` and ``CAND`` registers are shadow registers. A read returns
the shadow copy. The core uses only the active copy, which ``CTRL.commit``
loads. After reset nothing decodes until software writes the configuration,
commits it and sets ``CTRL.enable``.

Each codeword captures the active configuration it needs (``CTRL.enable``,
E1, the widths, the beta offsets, the rate table, the RE limit,
``POOL_CODING`` and its candidate's enable and subchannel) once, and keeps it until its report. The
capture is made when the sequencer computes the codeword's descriptor. That is
on the edge that accepts the first beat or later, if the beat has to wait in the
input buffer for a free channel buffer. Captures are made in stream order. A
commit or a register reset in mid-decode therefore changes only later
codewords, and a test can rely on three rules:

* Every codeword uses exactly one active set, never a mix of two.
* A codeword whose first beat is accepted after the commit's B response has
  transferred uses the new set.
* A codeword whose first beat was accepted before that may use either set,
  but once one codeword has used the new set, every later codeword does too.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI write and read of one register taken on the same ``reg_clk`` edge
     - The read returns the old value, and the write takes effect. A read
       taken one edge later returns the new value.
   * - Shadow write while codewords decode
     - No effect on any codeword until the next commit.
   * - Commit while codewords are in flight
     - Codewords already captured keep their configuration. For codewords
       around the commit the three capture rules above apply, and the order
       between the commit and a waiting first beat is otherwise free.
   * - ``CTRL.enable`` or a candidate's enable cleared in mid-codeword
     - A captured codeword completes and is reported. Codewords whose first
       beat is accepted after the write's B response are dropped, and a
       waiting first beat may go either way, as for a commit.
   * - Counter event on the core edge where a clear takes effect
     - The clear wins, so that event is not counted. Every later event is
       counted from 0.
   * - Counter event on the core edge where a preset of that counter takes
       effect
     - The preset wins, so that event is not counted. Every later event is
       counted from the preset value. A preset of one counter leaves the
       others counting.
   * - Clear and preset written one after the other
     - AXI writes complete at least two ``reg_clk`` cycles apart, so the two
       never take effect on one edge, and the later write wins.
   * - ``STATUS.rpt_held`` set on the core edge where its clear takes effect
     - The set wins, and the bit reads 1 afterwards.
   * - ``STATUS.rpt_held`` clear and ``CTRL.clear``
     - Each acts on its own state only. The counters keep counting across a
       clear of ``rpt_held``, and the bit keeps its value across
       ``CTRL.clear``.
   * - Counter preset written while the core is in reset
     - The preset is dropped, like a clear, and the counters read 0 after the
       reset. A preset whose write is performed on the ``reg_clk`` edge at
       which the core's synchronized reset ends is dropped as well.
   * - Report back-pressure while decodes continue
     - Decoded results wait in the queue and in the decoder, the next codeword
       fills the idle buffer, and its last beat waits. No report is lost or
       reordered, and no codeword is dropped.
   * - Second stage of a candidate whose first stage failed CRC, had an
       unsupported format or invalid parameters
     - The entry is not valid, so the codeword is dropped, counted in
       ``CNT_DROPPED``, and has no report.
   * - Second stage whose first beat comes before the result of its
       candidate's first stage
     - It uses the entry as it stands at its capture. With no valid entry it
       is dropped. With an entry left by an earlier first stage of that
       candidate it is decoded with those parameters. Whether a result written
       while its first beat waits is seen is free. A second stage whose first
       beat is accepted after its first-stage report has transferred always
       sees the new entry, so the sender must keep to that order.
   * - Two first stages of the same candidate
     - Every first-stage report overwrites its candidate's entry, and one that
       fails CRC, has an unsupported format or gives invalid parameters clears
       it. A second stage already captured keeps the E2 it took.
   * - Final LLR beat while the decoder is busy or the other buffer is full
     - ``llr_ready`` stays low on that beat until the decoder is idle and the
       other buffer is not waiting. The latency counts from its acceptance.
   * - First beat while both buffers are in use
     - The codeword is not taken up until a buffer is released. Its first
       beats wait in the input buffer, and ``llr_ready`` goes low once that is
       full.
   * - ``core_rst_n`` alone in mid-transfer
     - Beats accepted before the synchronized reset are discarded, the
       codeword is dropped without a report, and the next beat after reset is
       a first beat. A report whose two words transfer by the third
       ``core_clk`` edge after the pin falls is complete and valid, and a
       header without its payload is lost. Queued reports,
       counters, stored second-stage parameters and ``STATUS.rpt_held`` are
       cleared. The register file and any AXI transfer go on unaffected.
   * - ``reg_rst_n`` alone in mid-transfer
     - An AXI transfer taken before the synchronized reset may get no
       response, and the master is expected to be reset with it. Registers
       return to reset values. Captured codewords finish with their
       configuration, and later ones are dropped because ``CTRL.enable`` is
       0. No false counter clear, preset or ``rpt_held`` clear is made, and
       the counters and ``rpt_held`` keep their values. A preset whose AXI
       write gets no response may be lost. The LLR and report streams go on.
   * - Both resets
     - Everything except the through-bus returns to its reset state.
   * - Through-bus during any reset
     - Unaffected, latency two cycles.
   * - Access in the first cycle after a reset
     - A master may raise valid in any cycle, including the first after the
       pin rises. Ready stays low until the synchronized reset has ended (at
       least two edges of the port's clock after the pin rises), and the
       transfer then completes normally.

Resets
======

Each reset pin is asserted asynchronously and must stay low for at least
8 ``core_clk`` cycles. While a domain's synchronized reset is active, its ready
and valid outputs are low (``llr_ready`` and ``rpt_valid`` for the core,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
``axi_rvalid`` for the register domain). No control output is unknown after
reset. ``bus_out_valid`` is never reset and follows ``bus_in_valid``.
