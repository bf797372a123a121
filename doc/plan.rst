==============
Lienz-SCD plan
==============

Lienz-SCD is the sidelink control information (SCI) decoder of a V2X handset
modem. It takes descrambled soft bits from the equalizer, undoes the polar rate
matching, and decodes the polar code with a successive-cancellation list (SCL)
decoder of ``LIST_SIZE`` paths. The first-stage SCI on PSCCH is found by blind
search over the candidates of a slot. Its fields give the format and length of
the second-stage SCI on PSSCH, which the block decodes next. Every decoded
codeword leaves as a two-word report on a 64-bit stream. The block also carries
a neighbour's 192-bit soft-bit bus from its west edge to its east edge through
two pipeline registers.

The block is one ASAP7 hard macro, ``lienz_scd``, closed at 850 MHz. It holds
nine SRAM macros. ``LIST_SIZE`` is 7. It could be set from 4 to 8 and was
fixed once, after the first synthesis, at the value whose placed cell count
comes nearest 50,000. Synthesis gave 41,479 cells at L = 6, 48,343 at L = 7
and 53,819 at L = 8. At L = 8 the layout had placed 1.075 times the
synthesized count (57,578 from 53,575, run 7 in runs/), which puts L = 6 at
about 44,600 and L = 7 at about 52,000. The placement at L = 7 then gave
51,255 cells without taps or fill (run 13 in runs/).

A second hard macro, the list-size-8 derivative ``lienz_scd_l8``, is built
from the same RTL with ``LIST_SIZE`` = 8 and ten SRAM macros. Its own section
near the end of this plan gives what differs.

This plan is the specification of the block. What is seen at the ports and
registers is given in full in the interface specification, and the chip-level
view in the integration notes.

Data flow
=========

A codeword arrives as beats of eight 6-bit LLRs on the LLR stream. Its first
beat names the stage (first or second) and the candidate. The sequencer answers
that beat with a descriptor (E, K, A, N and the rate-matching mode) or with a
drop. Rate recovery then writes the LLRs into the idle one of two ping-pong
channel buffers. On the way it undoes the channel interleaver (second stage
only), the bit selection and the sub-block interleaver, so the buffer ends up
holding the mother codeword in natural order. Code construction builds the
frozen-bit mask for that buffer at the same time.

When the buffer is complete and its mask is ready, the list decoder takes it and
walks the SC tree, with survivor selection on every information leaf and a CRC
register per path. The sequencer turns the result into a report. For a first
stage it also extracts the SCI format 1-A fields and stores the derived
second-stage parameters under the candidate, ready for that candidate's
second-stage codeword.

While one buffer decodes, the next codeword fills the other. The beat that
carries ``llr_last`` is accepted only when the decoder is idle and the other
buffer is not waiting, so a codeword never waits behind another decode after
its last soft bit. Earlier beats are never held for this reason.

For example, a slot with five first-stage candidates at E1 = 360 fills buffer 0
with candidate 0 while nothing decodes. Candidate 1 fills buffer 1 while
candidate 0 decodes, and its last beat is held until candidate 0's result has
been handed to the sequencer. Candidate 2 then fills buffer 0, and so on. A
second-stage codeword is just another codeword in this sequence, decoded in
arrival order with the parameters stored for its candidate.

Level, clocks and modes
=======================

The block is implemented flat as one level, ``lienz_scd``. At about 50,000
cells a partition buys nothing, and any cut would pass through the crossbar or
the survivor loop, which are the critical paths. The whole IR-drop budget
therefore belongs to this level, and flat timing across a hierarchy does not
arise.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - ``core_clk``
     - ``core_clk``
     - 1.176 ns (850 MHz)
     - everything except the register file
   * - ``reg_clk``
     - ``reg_clk``
     - 2.352 ns (425 MHz)
     - AXI4-Lite slave and register file (``scd_regs``)

``reg_clk`` is divided by two from the core source outside the block, with its
rising edges on core rising edges. The SDC declares it as a generated clock of
``core_clk`` (divide by 2), so every path between the two clocks is timed as a
synchronous path of one core period. We do not divide inside the block, because
a divider would put a clock mux in front of scan and chain one tree behind the
other.

The skew between the two clock ports must stay within 25 ps. This is an
integration requirement, and the SDC adds the 25 ps to the setup and hold
uncertainty of every path between the clocks, in both directions. Those paths
are timed with 60 ps setup and 33 ps hold uncertainty against 35 ps and 8 ps
inside one clock.

There are two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - ``core_clk`` 1.176 ns, ``reg_clk`` 2.352 ns
     - normal operation, ``scan_en`` = 0
   * - ``shift``
     - 5.0 ns (200 MHz) on both clock ports
     - scan shift, and the switch of ``scan_en`` between shift and capture

Every flop is a scan flop. The RTL writes no clock gate: synthesis infers an
ICG cell for each enable that two or more registers share, and the scan stage
ties each gate's test enable to ``scan_en``. The ``scd_clock_gate`` wrapper in
``rtl/`` is instantiated nowhere. There are 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``). A chain never mixes the two clocks and never ends on a
synchronizer's first stage. Chains 0 to 13 shift the ``core_clk`` flops and
chains 14 and 15 those of ``reg_clk``. Scan ports are budgeted at
40% of the shift period each way (2.0 ns), which is the specification's own
figure. ``scan_en`` gets the same budget and is timed in the shift mode, both
edges, to every scan flop and clock gate, so the shift mode holds it at no
value.

Resets
======

Each clock has its own active-low reset, ``core_rst_n`` and ``reg_rst_n``. The
system asserts a reset asynchronously at the pin. Inside, it passes two plain
flops of the ``scd_reset_sync`` wrapper and is used synchronously from there,
because no ASAP7 scan flop has an asynchronous reset. Synthesis builds each
clock gate's enable from the next-state function of its registers, and a
register that the synchronized reset clears must load while that reset is
active, so the reset is part of its gate's enable and gated flops get edges
during reset.

Every ready and valid output comes from a flop that is reset by the
synchronized reset. None is gated by the raw pin, because that would send an
asynchronous edge into a running neighbour. ``bus_out_valid`` is never reset.

Each reset pin must be held low for at least 8 ``core_clk`` cycles. The limit
comes from the register domain, where the pin's falling edge can miss the first
``reg_clk`` edge, the synchronizer needs two more, and the fourth applies the
reset to the logic and to the gated groups. Four ``reg_clk`` cycles are 8 core
cycles. The core domain needs only four core edges, but we use the same figure
for both resets so that the system and the testbench have one rule. The core's
copy of the register-domain toggle (see the next section) also settles within
that time.

An LLR beat or AXI transfer that the block accepts between the pin falling
and the synchronized reset taking effect is discarded. A codeword in progress
is dropped without a report, and an AXI transfer in that window may get no
response. The AXI master is expected to be reset together with the register
domain.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Codewords in flight, queued reports and the per-candidate second-stage
       parameters are discarded. The counters are cleared. ``llr_ready`` and
       ``rpt_valid`` are low while the synchronized reset is active. The
       configuration in the register domain is kept. A report cut between its
       two words is lost, and the receiver drops a report whose ``rpt_last``
       never came. After the reset, the next LLR beat is a first beat.
   * - ``reg_rst_n`` alone
     - Shadow and active registers return to their reset values (all zero).
       Codewords in flight finish with the configuration they captured when
       their first beat was taken up. Later codewords see ``CTRL.enable`` = 0
       and are dropped.
       The counters are core registers and keep their values.
   * - either
     - The through-bus keeps its latency of exactly two cycles, because its
       stages have no reset and no enable.

Crossings between the clocks
============================

Levels cross between the clocks as they are, since every crossing is timed
synchronously. This covers the active configuration, ``CTRL.enable``, the
candidate list, the counters and ``STATUS.busy``. A level is sampled whole,
because all its bits are launched on the same edge.

Events do not cross as they are, because only every second core edge is a
register edge. A one-cycle core pulse on the wrong edge is never sampled by the
register domain, and a one-cycle register strobe is seen on two core edges. The
rule is therefore:

* A register-domain event crosses as a toggle. The core keeps a copy of the
  toggle and makes one event when the two differ. There are two such events,
  the counter clear (``CTRL`` bit 2) and the counter preset (a full-word write
  to a ``CNT_*`` register). The preset's index and value are held as levels
  beside its toggle, and they are stable from the register edge that flips it.
* While either domain's synchronized reset is active, the core's copy follows
  the toggle and makes no event, so a reset of one domain alone never makes a
  false clear.
* There are no core-to-register events. Should one be added, it is held until
  the register domain has seen it (at least two core cycles) or sent as a
  toggle.

Every crossing is tested with the event on both phases of ``reg_clk``.

Coding chain
============

The decoder undoes the transmitter chain of 3GPP TS 38.212 (Release 16
numbering), "NR; Multiplexing and channel coding". The first-stage SCI is SCI
format 1-A on PSCCH (clause 8.3). The second-stage SCI is SCI format 2-A or
2-B on PSSCH (clause 8.4). The steps differ only where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Step
     - First stage (PSCCH)
     - Second stage (PSSCH)
     - TS 38.212 clause
   * - CRC attachment
     - CRC-24C over 24 ones followed by the payload, parity not scrambled
     - same
     - 8.3.2 and 8.4.2, by way of 7.3.2 and 5.1
   * - Input-bit interleaver
     - on (I_IL = 1)
     - same
     - 5.3.1.1, Table 5.3.1.1-1, from 7.3.3 by way of 8.3.3 and 8.4.3
   * - Mother code length
     - n_max = 9 (N up to 512)
     - n_max = 9, or 10 when ``POOL_CODING.sci2_nmax10`` is 1
     - 5.3.1, from 7.3.3 by way of 8.3.3 and 8.4.3
   * - Code construction
     - reliability sequence, n_PC = 0
     - same
     - 5.3.1.2, Table 5.3.1.2-1, with the sets Q_I and Q_F of 5.4.1.1
   * - Polar encoding
     - d = u G_N
     - same
     - 5.3.1.2
   * - Sub-block interleaver
     - 32 sub-blocks
     - same
     - 5.4.1.1, Table 5.4.1.1-1
   * - Bit selection
     - repetition, puncturing or shortening
     - same
     - 5.4.1.2, from 8.3.4 and 8.4.4
   * - Channel interleaver
     - off (I_BIL = 0)
     - triangular, on (I_BIL = 1)
     - 5.4.1.3, from 8.4.4

Clauses 8.3.3 and 8.4.3 both code the SCI as DCI is coded in clause 7.3.3, so
the two stages share the polar code itself. The second stage differs only in
its rate matching, where clause 8.4.4 turns on the channel interleaver.

Our requirements ask for second-stage mother codes of up to 1,024 bits and a
latency figure at N = 1,024, which n_max = 9 never produces. We keep the
standard's n_max = 9 as the reset setting and add ``POOL_CODING.sci2_nmax10``.
When software commits it as 1, a second-stage codeword is coded with
n_max = 10, so a format 2-B codeword with E2 above 576 gets N = 1,024 (8 K2 =
576 sets n2 = 10). Format 2-A stays at N = 512 or below in either setting,
because its n2 is 9. The first stage always uses n_max = 9. The transmitter
must use the same setting, so the bit is meant for links where both ends
agree on it, and for measuring the decoder at N = 1,024.

The details that fix every bit are as follows.

CRC
   The payload is a_0 to a_{A-1}. The parity p_0 to p_23 is computed with
   g(D) = D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12 + D^8 + D^4 +
   D^2 + D + 1 over 24 ones followed by the payload. The result is
   c = (a_0, ..., a_{A-1}, p_0, ..., p_23) and K = A + 24.

Input-bit interleaver
   In both stages, c'_k = c_{Pi(k)}. Pi keeps the entries of the
   164-entry pattern that are at least 164 - K, in table order, each reduced by
   164 - K.

Mother code length
   With E the rate-matching output length, n1 = ceil(log2 E) - 1 if
   E <= (9/8) 2^(ceil(log2 E) - 1) and K/E < 9/16, else n1 = ceil(log2 E).
   n2 = ceil(log2 (8K)), n = max(min(n1, n2, n_max), 5) and N = 2^n.

Code construction
   Q_0^{N-1} is the reliability sequence restricted to indices below N, in
   increasing reliability. When E < N, positions are pre-frozen. With
   K/E <= 7/16 (puncturing) they are J(j) for j < N - E, plus positions 0 to
   ceil(3N/4 - E/2) - 1 if E >= 3N/4, or else 0 to ceil(9N/16 - E/4) - 1.
   Otherwise (shortening) they are J(j) for j >= E. The information set is the
   K most reliable positions that are not pre-frozen. The bits of c' go to the
   information positions in increasing index order, so c'_0 sits at the
   smallest one. Frozen bits are 0.

Sub-block interleaver
   y_j = d_{J(j)} with J(j) = P(floor(32j/N)) (N/32) + (j mod N/32), where P is
   the 32-entry pattern.

Bit selection
   For E >= N, e_k = y_{k mod N} (repetition). For K/E <= 7/16,
   e_k = y_{k+N-E} (puncturing). Otherwise e_k = y_k (shortening).

Channel interleaver
   Second stage only. T is the smallest integer with T(T+1)/2 >= E. The bits e
   are written row by row into rows i = 0 to T-1 of length T - i, with empty
   places past E, and read column by column, skipping the empty places, to give
   f.

The equalizer delivers one LLR for each coded bit f_k, in order, as a 6-bit
two's complement value in which a positive value means that 0 is the more
likely bit.

Payload sizes
-------------

SCI format 1-A (TS 38.212, clause 8.3.1.1) has configurable fields. Its size
comes from the committed resource-pool registers.

.. list-table::
   :header-rows: 1

   * - Field, in payload order
     - Width (bits)
   * - Priority
     - 3
   * - Frequency resource assignment
     - w_freq
   * - Time resource assignment
     - w_time
   * - Resource reservation period
     - w_period
   * - DMRS pattern
     - w_dmrs
   * - 2nd-stage SCI format
     - 2
   * - Beta_offset indicator
     - 2
   * - Number of DMRS port
     - 1
   * - Modulation and coding scheme
     - 5
   * - Additional MCS table indicator
     - w_addmcs
   * - PSFCH overhead indication
     - w_psfch
   * - Reserved
     - w_reserved
   * - Conflict information receiver flag
     - w_conflict

A1 = 13 + w_freq + w_time + w_period + w_dmrs + w_addmcs + w_psfch +
w_reserved + w_conflict. Every field is MSB first, and a_0 is the first bit of
the priority. The decoder handles A1 up to 64, so K1 is at most 88. For
example, a pool of ten subchannels with w_freq = 6, w_time = 5, w_period = 4,
w_dmrs = 1, w_psfch = 1, w_reserved = 2 and the rest 0 gives A1 = 32 and
K1 = 56. With E1 = 360 that codeword has n1 = n2 = 9, so N = 512. Since
K1/E1 = 0.16 is below 7/16, it is punctured. J(j) for j < 152 is pre-frozen,
and because E1 is below 3N/4, so are positions 0 to 197.

SCI format 2-A (clause 8.4.1.1) has 35 bits, so K2 = 59. SCI format 2-B
(clause 8.4.1.2) has 48 bits, so K2 = 72. SCI format 2-C and the reserved
format value are not supported. K is therefore at most 88 in the first stage and
72 in the second.

Decoder arithmetic
==================

The model and the RTL agree exactly on the following rules.

Channel values
   The channel buffer value of position j of d is the sum of every received LLR
   that maps to j (repetitions add). The LLRs are added in arrival order, and
   the sum is saturated to [-127, +127] after every addition, since the buffer
   stores 8 bits. Punctured
   positions read 0. Shortened positions read +127. Positions that a codeword
   cut short by an early ``llr_last`` never reached read 0.

Tree
   Stage n holds the channel values (8 bits). Every LLR computed at stages n-1
   down to 0 is 7 bits, saturated to [-63, +63]. With a the upper (left) half,
   b the lower (right) half and u the left child's partial sum:

   * f(a, b) = s min(``|a|``, ``|b|``), where s = -1 if exactly one of a, b is negative
     and +1 otherwise, then saturated to [-63, +63].
   * g(a, b, u) = b + a if u = 0, and b - a if u = 1, saturated to [-63, +63].

Leaves
   The leaf LLR l is 7 bits, and its hard decision h is 1 if l < 0, else 0.
   At a frozen leaf every active path decides u = 0 and adds ``|l|`` to its metric
   if h = 1. At an information leaf, candidate i = 2p + b is path slot p with
   bit b. It is valid when slot p is active, and its metric is the slot's metric
   plus ``|l|`` if b differs from h. Metrics are 12 bits and saturate at 4,095.

Selection
   Candidate j beats candidate i when j is valid and either i is not valid,
   m_j < m_i, or m_j = m_i and j < i. The rank of a candidate is the number of
   candidates that beat it. After selection, slot r holds the candidate of rank
   r for every r below the number of valid candidates, and the higher slots are
   inactive. The decoder starts with slot 0 active at metric 0 and every other
   slot inactive.

CRC check
   A path's c bits are its decisions at the information leaves. The bit decided
   at information leaf k is c_p with p = Pi(k), in both stages. A path passes when the CRC-24C remainder over 24 ones followed by
   its c bits is zero.

Result
   After leaf N-1, the result is the active slot with the lowest metric among
   those that pass CRC, ties going to the lower slot. If none passes, crc_ok is
   0, the metric is that of the active slot with the lowest metric (ties to the
   lower slot), and the payload is reported as zero.

Field extraction and second-stage parameters
============================================

For a first stage that passes CRC, the sequencer reads four fields from the
payload. The 2nd-stage SCI format field starts at bit offset
o = 3 + w_freq + w_time + w_period + w_dmrs.

.. list-table::
   :header-rows: 1

   * - Field
     - Payload bits
     - Meaning
   * - ``sci2_format``
     - a_o, a_{o+1}
     - 0 = 2-A, 1 = 2-B, 2 = 2-C, 3 = reserved
   * - ``beta_idx``
     - a_{o+2}, a_{o+3}
     - index into the pool's beta offsets
   * - DMRS ports
     - a_{o+4}
     - number of DMRS ports minus 1
   * - ``mcs``
     - a_{o+5} to a_{o+9}
     - index into the pool's code rate table

The second-stage length follows TS 38.212, clause 8.4.4, simplified here. The
gamma term is left out, and software covers it through the RE limit. With
``beta8`` the beta offset times 8 and ``rate1024`` the code rate times 1,024,
both from the pool registers, and Q_m = 2:

* K2 = A2 + 24, with A2 = 35 for 2-A and 48 for 2-B.
* Q' = min(ceil(K2 beta8[beta_idx] 64 / rate1024[mcs]), sci2_max_re).
* E2 = 2 Q'.

The parameters are not valid if rate1024 is 0, E2 > 8,191 or E2 < K2. For
example, format 2-A with beta8 = 28 (beta offset 3.5), rate1024 = 120 and a
large RE limit gives Q' = ceil(59 x 28 x 64 / 120) = 882 and E2 = 1,764. That
codeword has n1 = 11 and n2 = 9, so N = 512 with repetition.

Every first stage that is decoded writes the entry of its candidate (27 entries:
valid, ``sci2_format``, E2). The entry is valid when CRC passes, the format is
2-A or 2-B and the parameters are valid. A failed first stage clears the
entry's valid bit. A dropped first stage leaves the entry as it was. A
second-stage codeword uses the entry of its ``llr_cand`` as it stands when the
sequencer computes its descriptor. That capture, like the capture of the
active configuration, is made once per codeword and in stream order, and it can
come some cycles after the first beat is accepted if the beat waits for a free
channel buffer.

A codeword is dropped when any of the following holds at the capture. Its
beats are accepted and discarded up to ``llr_last``, it is counted in
``CNT_DROPPED``, and it gets no report.

* ``CTRL.enable`` is 0.
* Its candidate is disabled in the active candidate list.
* ``llr_cand`` is above 26.
* It is a second stage and the candidate's entry is not valid.
* It is a first stage with A1 > 64, E1 < K1 or E1 = 0.

A dropped codeword uses no channel buffer and does not advance the ping-pong
order.

Units and interfaces
====================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Job
     - Estimate at L = 8
   * - ``scd_rate_recovery``
     - skid buffer of two beats, channel deinterleaver (second stage), inverse
       bit selection, sub-block deinterleaver, read-modify-write into the idle
       channel buffer, presets before the first beat
     - 4k cells
   * - channel buffers
     - two ``fakeram7_128x64`` behind ``scd_sram_sp``, ping-pong
     - 2 macros
   * - ``scd_code_construction``
     - frozen mask and information positions from the reliability sequence,
       including the pre-frozen sets and the input-bit interleaver, built for
       the next buffer while the current one decodes
     - 4k to 6k cells
   * - ``scd_list_decoder``
     - tree scheduler, four min-sum PEs per path, read crossbar, per-stage
       pointers, stage 0 to 2 flops
     - 26k cells
   * - path banks
     - L ``fakeregfile_128x64`` behind ``scd_sram_tp``
     - L macros
   * - ``scd_survivor_select``
     - 2L registered candidates to L survivors in one cycle
     - 6k cells
   * - ``scd_crc``
     - CRC-24C state and payload bits per path, best passing path
     - 5k to 8k cells
   * - ``scd_sequencer``
     - descriptors, drop rules, field extraction, second-stage parameters,
       report assembly and queue, counters
     - 4k cells
   * - ``scd_regs``
     - AXI4-Lite slave, shadow and active registers (``reg_clk``)
     - 3k cells
   * - ``scd_through_bus``
     - two 193-bit pipeline stages
     - 0.5k cells

The estimates add up to about 55k cells at L = 8, 2% above what synthesis
measured there. The payload registers are as wide as the largest payload
(64 bits), not the polar limit of 140.

Descriptor handshake
--------------------

Rate recovery raises ``cw_req`` (a level) when the head beat of its skid buffer
is a first beat and it has a free buffer to fill. ``cw_buf`` names that buffer,
and ``cw_stage`` and ``cw_cand`` come from the beat. Rate recovery and the
decoder both use the buffers in the order 0, 1, 0, 1 from reset and skip
nothing. The sequencer answers with a one-cycle ``cw_ack`` and the descriptor
``cw_desc`` (type ``scd_desc_t``) in the same cycle. It computes n and the mode
from E and K. If ``drop`` is set, rate recovery drains the codeword. Otherwise
rate recovery presets and fills buffer ``cw_buf``, and code construction, which
watches ``cw_ack``, ``cw_buf`` and ``cw_desc``, builds that buffer's mask.

.. list-table::
   :header-rows: 1

   * - ``scd_desc_t`` field
     - Bits
     - Meaning
   * - ``drop``
     - 1
     - the codeword is discarded
   * - ``stage``
     - 1
     - 0 first stage, 1 second stage
   * - ``cand``
     - 5
     - candidate index
   * - ``e``
     - 13
     - rate-matching output length E
   * - ``k``
     - 7
     - A + 24
   * - ``a``
     - 7
     - payload length A
   * - ``n_log``
     - 4
     - n = log2 N
   * - ``mode``
     - 2
     - 0 repetition, 1 puncturing, 2 shortening

Buffer hand-over
----------------

Rate recovery pulses ``rr_done`` with ``rr_done_buf`` and ``rr_len_err`` when a
buffer's last LLR is written, and holds ``cb_full[b]`` from then until the
decoder releases buffer b. Code construction holds ``cc_ready[b]`` when buffer
b's mask is complete. It must be complete no later than 60 cycles after the
buffer's last LLR is written.

The decoder takes buffer b when ``cb_full[b]`` and ``cc_ready[b]`` are set and
it is idle. It pulses ``dec_take`` and holds ``dec_buf`` = b until the next
take. It pulses ``dec_release`` after its last read of the buffer, which frees
the buffer for rate recovery and the mask storage for code construction.
``dec_busy`` is set from the take until the result has been accepted
(``res_valid`` and ``res_ready``). Rate recovery accepts the ``llr_last`` beat
only while ``dec_busy`` is clear and the other buffer is not full.

The decoder reads the channel with ``cb_rd_en`` and ``cb_rd_addr[6:0]``, and
``cb_rd_data[63:0]`` follows one cycle later from buffer ``dec_buf``.

Frozen-bit stream
-----------------

``leaf_start`` restarts code construction at leaf 0 of buffer ``leaf_buf``
(wired to ``dec_buf``). From the next cycle ``leaf_frozen`` and ``leaf_pos``
describe leaf 0, and each ``leaf_next`` pulse moves them to the next leaf from
the following cycle. For an information leaf, ``leaf_pos`` is its position p in
c (0 to K-1), which is Pi(k) in both stages, where k counts the earlier
information leaves. This is how the input-bit interleaver is
undone. ``cc_n_log``, ``cc_k`` and ``cc_a`` give the parameters of buffer
``leaf_buf``.

Results and registers
---------------------

The decoder hands each result to the sequencer with ``res_valid`` and
``res_ready``, carrying ``res_buf``, ``res_crc_ok``, ``res_metric`` and
``res_payload`` (a_0 at bit 63, zeros below A, all zero on a CRC failure).

The register file gives the core the active configuration (``cfg``, type
``scd_cfg_t``), ``cfg_enable``, ``cand_enable[c]``, ``cand_subch[5c+4:5c]`` and
the clear toggle ``cnt_clear_toggle``, and the preset toggle
``cnt_preset_toggle`` with ``cnt_preset_index`` and ``cnt_preset_value``, all as
``reg_clk`` levels. The core gives
the register file the four counters and ``status_busy`` as ``core_clk`` levels.

Memories
========

Channel buffers
---------------

Each channel buffer is a single-port ``fakeram7_128x64`` holding 1,024
saturated 8-bit values. Row w holds positions 4w to 4w+3 in lanes 0 to 3 and
4w + N/2 to 4w + N/2 + 3 in lanes 4 to 7, lane l at bits [8l+7:8l]. Rows 0 to
N/8 - 1 are used. This pair packing lets one read feed the four PEs of the top
stage, which combine position j with j + N/2.

The buffer has no write mask, so rate recovery reads, modifies and writes a row
over two cycles of the single port. It writes the punctured and shortened
presets before the codeword's first beat. A first-stage beat typically
touches two half rows. A second-stage beat is scattered by the channel
deinterleaver over eight rows.

Path banks
----------

Each path owns a two-port ``fakeregfile_128x64`` with a bit write mask. It
holds the stages 3 to 9 of that path's tree, eight 7-bit LLRs and eight
partial-sum bits to a row. Stage s holds 2^s LLRs in 2^(s-3) rows, and the
stages are stacked from stage 3 up, so stage s starts after
1 + 2 + ... + 2^(s-4) = 2^(s-3) - 1 rows. Stage s therefore sits at rows
2^(s-3) - 1 to 2^(s-2) - 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Rows
     - 0
     - 1 to 2
     - 3 to 6
     - 7 to 14
     - 15 to 30
     - 31 to 62
     - 63 to 126

That uses 127 of the 128 rows. The channel stage is never in a bank. At
N = 1,024 the banks hold stages 3 to 9, and at N = 512 stages 3 to 8. Rows are
pair-packed as in the channel buffer, with 2^(s-1) in place of N/2. A PE step
reads one row and writes four LLRs, half a row, under the write mask.

Lazy copy
---------

Paths are copied through pointers. For each stage, path k keeps the index of
the bank that holds its LLRs (``llr_ptr[k][s]``) and of the bank or flop slot
that holds its partial sums (``ps_ptr[k][s]``). A path always writes its own
bank and its own partial-sum slots and then points to itself. When survivor
selection places path j's candidate in slot k, slot k copies path j's pointer
rows, stage 0 to 2 LLR flops, metric and last decided bit on the selection
edge, and its CRC state and payload bits one cycle later. Partial-sum slots
are never copied, only reached through the copied ``ps_ptr``. Copying them as
well would make a copied pointer lead to the wrong data. Every bank reads the
same row in a cycle, and each path picks its row through the crossbar.

Partial sums
------------

The partial sums that a g step at stage t+1 needs are formed four bits a cycle
as the XOR of the left-sibling partial sums along the current right spine (one
4-bit chunk of each stage below t) and the last decided leaf. Each chunk is
also stored as stage t's left-sibling partial sum for later steps. For stages
0 to n-3 that store is a flop slot (255 bits a path at n = 10), read through
``ps_ptr``. For stage n-2 it is the partial-sum bits of the bank row that
receives the step's LLR output, written in the same masked write. Only the
top-stage g step reads those bits, and its LLR inputs come from the channel
buffer, so the bank's read port is free then. Stage 0 to 2 LLRs sit in flops.

Decode schedule and cycle budget
================================

With four PEs per path, a step at stage s produces 2^(s-1) LLRs in
max(1, 2^(s-3)) cycles, and stage s runs an f and a g step for each of its
N/2^s nodes. Stages 1 to 3 take one cycle a step, which gives
2(N/2 + N/4 + N/8) = 7N/4 cycles. Each stage from 4 to n takes
2 (N/2^s) 2^(s-3) = N/4 cycles, which gives (N/4)(n - 3). The sum is
7N/4 + (N/4)(n-3) = 2N + (N/4) log2(N/16). That is 1,664 cycles for N = 512
and 3,584 for N = 1,024.

A frozen leaf takes one cycle, in which the leaf LLR and the metric update are
computed. An information leaf takes two. The first computes the leaf LLR and
the 2L candidate metrics into registers, and the second is survivor selection.
Each information leaf therefore adds one cycle, K in all.

The latency runs from the edge that accepts the last beat to the edge that
transfers the report's first word. The rate-recovery tail is the time until the
buffer's last LLR is written. With at most two beats in the skid buffer it is
at most 20 cycles in the first stage and 60 in the second, where one beat
touches eight rows. The mask wait is zero in the common case, because the mask
is built while the beats arrive, and 60 at most. Other overhead covers the
take, pipeline fill, a stage change whose first read would meet a row not yet
written, the final CRC choice and the first report word, at most 30 cycles.

.. list-table::
   :header-rows: 1

   * - Codeword
     - N
     - Schedule
     - Information leaves
     - Tail
     - Mask wait
     - Other
     - Total
     - Limit
   * - first stage, K = 88
     - 512
     - 1,664
     - 88
     - 20
     - 60
     - 30
     - 1,862
     - 1,900
   * - second stage, K = 72
     - 512
     - 1,664
     - 72
     - 60
     - 60
     - 30
     - 1,886
     - 1,900
   * - second stage, K = 72
     - 1,024
     - 3,584
     - 72
     - 60
     - 60
     - 30
     - 3,806
     - 3,900

These are plan bounds, and the model counts the real cycles. Without a mask
wait the totals are 1,802, 1,826 and 3,746. The N = 1,024 row occurs only with
``POOL_CODING.sci2_nmax10`` set, and the testbench measures it in the workload
and random runs. Note that the second-stage row at
N = 512 keeps only 14 cycles of margin at its bound, so the mask wait and the
tail may not both grow. Stage changes must not stall in the common case. The
write order inside a step fills whole rows early, and a bypass or the stage 3
flops serve the one-row stage.

At 30 kHz a slot is 0.5 ms, or 425,000 core cycles. A full slot of 27
first-stage candidates at 1,900 cycles takes about 51,000 of them, so blind
search and the chained second stages fit with wide margin.

Decode latency
==============

Nothing between the channel buffer and the report port waits on data, so the
latency of a codeword is a fixed sum of steps. We count it as the testbench
does, from the ``core_clk`` edge that accepts the last beat to the edge that
transfers the first word of the report. For a codeword that finds nothing
ahead of it:

   L = 2 R + N (n + 4) / 4 + K + 17 + 13 D

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Cycles
     - Origin
   * - last beat
     - 2 R
     - Rate recovery writes the beat in R read-modify-write passes of two
       cycles. A pass takes the row of the first LLR still open and every open
       LLR of that row whose lane no earlier open LLR of that row claims. The
       last write sets ``cb_full``.
   * - take
     - 1
     - The idle decoder sees ``cb_full`` and ``cc_ready`` on the next edge.
   * - decoder start
     - 2
     - take and load cycles, which sample the code and start the walk
   * - schedule
     - N (n + 4) / 4
     - one cycle a step chunk (previous section), 1,664 at N = 512 and 3,584
       at N = 1,024
   * - information leaves
     - K
     - one select cycle each
   * - decoder finish
     - 5
     - done flag, last execute cycle, CRC choice, result registers, hand-over
   * - report
     - 9
     - seven sequencer states from field extraction to the push into the
       report queue, then the output register and the transfer
   * - divider
     - 13 D
     - D is 1 for a first stage that passes CRC with format 2-A or 2-B and a
       nonzero ``RATE[mcs]``, and 0 otherwise. The E2 division takes 12
       quotient bits and a done flag.

R depends only on the stage, E, N and the mode, because the positions of the
last beat do. A first-stage beat usually needs two passes, and a second-stage
beat up to eight. The list size, the payload and the noise do not enter.

A first stage of the workload run (A1 = 40, K = 64, E1 = 400, punctured to
N = 512, with the divider) whose last beat waited for the decoder gives
4 + 1,664 + 64 + 17 + 13 = 1,762. The formula needs three things: rate
recovery has written every earlier beat when the last one is accepted, the
frozen-bit mask is complete by the last write, and ``rpt_ready`` is high
throughout. When they do not hold, the codeword queues, and the rule below
gives its report cycle instead.

Queued codewords
----------------

A codeword can wait for rate recovery to finish the codeword ahead, for its
channel buffer to be released, for a sequencer record (there are two, and a
dropped codeword needs one for its descriptor too), for the beats ahead of it
in the skid buffer, for the threshold scan of its mask, for the decoder, for
room in the report queue and for ``rpt_ready``. Each wait ends on an edge that
is fixed by the schedule or by a port event, so the report cycle of every
codeword is still exact. It follows from the cycle in which each beat was
accepted, ``rpt_ready`` on every edge and the transfer cycles of the earlier
reports.

We number cycles by the edge that ends them, so a beat accepted in cycle a
transfers on edge a, and a register loaded there is seen from cycle a + 1. The
rule runs over the codewords of a stream in order, starting from an idle
block. Codeword i has beats b = 0 to B - 1 accepted in cycles a_b. A primed
symbol belongs to the codeword before it and a double prime to the one before
that, counting only decoded codewords for the buffer, the records, the
decoder and the queue. A time that does not exist yet is left out of its
maximum.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Step
     - Cycle
     - Waits for
   * - capture
     - g = max(max(P', a_0, r'') + 2, p'' + 1)
     - rate recovery done with the codeword before (last pop P'), the first
       beat, the buffer's release by its last user (r''), and a free record
       (push p'' of the second decoded codeword back)
   * - acknowledge
     - k = g + 4
     - descriptor pipeline
   * - dropped codeword
     - P_b = max(P_(b-1) + 1, a_b + 1), from P_(-1) = k
     - one beat a cycle. Nothing else is done, and P = P_(B-1).
   * - fill start
     - F = k + N/4 + 1
     - preset of N/8 rows at two cycles a row
   * - positions of beat 0
     - I_0 = k + 2, or k + T + 10 for a second stage
     - T is the smallest integer with T (T + 1) / 2 >= E, the triangle
       search
   * - beat b
     - s_b = max(a_b + 1, I_b + 1, P_(b-1) + 1, F),
       P_b = s_b + 2 R_b - 1 (s_b when no LLR of the beat counts),
       I_(b+1) = max(I_b + 2, P_b), or max(I_b + 9, P_b) for a second
       stage
     - the beat in the skid buffer, its positions (a second stage walks the
       channel interleaver at one LLR a cycle), and the beat before it
   * - threshold scan
     - S = max(k + 2, X' + 1), X = S + 5 + Q
     - the scan of the codeword before (ended at X'). Q counts rows of the
       reliability sequence, row r being its entries 8r to 8r + 7. The scan
       starts at the row that holds the most reliable position below N and
       goes down, and Q is the number of rows it passes before the row in
       which the count of positions below N that are not pre-frozen
       reaches K.
   * - take
     - t = max(P + 2, X + 3, A' + 2)
     - the full buffer, the mask (``cc_ready`` from X + 2), and the decoder
       (previous result accepted in A')
   * - release
     - r = t + N (n + 3) / 8 + N/4 + K_L + 3
     - last read of the top g step. K_L counts information positions below
       N/2, and the first term is the schedule of an N/2 tree.
   * - result accepted
     - A = max(t + N (n + 4) / 4 + K + 6, p' + 1, H'' + 1)
     - the sequencer (previous push p') and room in the report queue, which
       holds two reports and frees a slot when a header transfers (H'')
   * - push
     - p = A + 7 + 13 D
     - sequencer states and divider
   * - header
     - H = the first cycle from max(p + 2, W' + 1) with ``rpt_ready`` high
     - the output register, which takes the header once the previous
       payload has transferred (W')

With nothing queued, P = a_(B-1) + 2 R, t = P + 2, A = t + N (n + 4) / 4 + K +
6 and H = A + 9 + 13 D, which gives the formula above. The model's
``QueueRule`` (``model/latency.py``) holds the same steps, and the case
generator writes the fixed part of each codeword (the passes of every beat,
T, Q, the release and result offsets and D) for the testbench.

For example, a first stage of the workload run at N = 512 is acknowledged in
cycle 3,634 because its capture waited for the push of the report two back
(3,629 + 1 + 4). Rate recovery pops its last beat in cycle 5,357, the decoder
takes it in 5,359, its result is accepted in 7,093 and its header transfers in
7,115 (read from the RTL's internal signals in a workload run).

The mask scan is exact, but ``cc_ready`` also needs the first four places of
Pi(k), which the interleaver walk finds while the scan runs. The walk serves
the leaf stream of the decode in progress first. In every bench run the scan
ended last, so the rule does not model the walk, and a walk that set
``cc_ready`` would show as a report one or more cycles late. We have not
proved that it never does.

Where the rule does not apply
-----------------------------

The rule starts from an idle block and knows only the codewords of a case. A
report is not fixed by the rule alone after beats that are not part of the
stream (single dropped beats of the register tests), and after a core reset
that cuts a codeword whose beats the rule has seen, because the cycle in which
the synchronized reset acts depends on where the pin falls. The testbench then
holds the report only from below, by the figure with no wait at all
(2 R + 2 + N (n + 4) / 4 + K + 6 + 9 + 13 D, which equals L). There is no
upper bound, since any of the waits above may come in. No run of the bench has
such a report.

The bench's worst figures come from back-to-back second stages of format 2-B
(K = 72) in the random run, where the beat before the last is still in the
skid buffer, at N = 512 (E2 = 512, 1,778 cycles) and N = 1,024 (E2 = 1,600,
3,696 cycles). Over every code that the block accepts, the model's largest
value with one beat of backlog is 1,791 at N = 512 (A1 = 64, E1 = 293) and
3,698 at N = 1,024 (format 2-B, E2 = 632), which leaves 109 and 202 cycles to
the limits.

Survivor selection loop
=======================

Survivor selection takes the 2L registered candidate metrics of one leaf and
loads the L slots on the next edge. The rank of each candidate is a count over
a full set of pairwise comparisons, followed by an equality select of each
slot's candidate. At L = 7 that is 14 candidates and 91 comparators of 12 bits
(120 at L = 8), and each rank count has 13 inputs. Only the metrics,
pointers, stage 0 to 2 LLRs and decided bits are loaded on that edge. The
one-hot selection is registered, and the CRC state and payload bits follow one
cycle later. That is safe because information leaves are at least two cycles
apart. The slot registers carry no reset in their data path, and ``scd_crc``
is placed beside the selector.

.. list-table::
   :header-rows: 1

   * - Path (estimate at L = 8, SS tables)
     - LVT
     - SLVT
   * - 15-input rank count
     - about 430 ps
     -
   * - compare, count and select cone
     - about 1,100 ps (about 1,160 ps with 5% OCV)
     - about 950 ps
   * - available after 35 ps uncertainty and setup
     - 1,116 ps
     - 1,116 ps

The cone does not fit in LVT, so it is built in SLVT. That was estimated at 6k
to 7k cells, about 13% of the block against the limit of 28%. After placement
at L = 7, 3,279 of 51,255 cells (6.4%) are SLVT, and the worst setup slack at
ideal clocks is +40.7 ps (run 13 in runs/). The other
one-cycle paths are the leaf step (stage 1 flops, f or g, penalty, saturating
add, candidate register) and the PE step (bank read at 218 ps from a
typical-only view plus 10% derate, crossbar, PE, write mask and bank setup),
estimated at about 800 ps with wires. Timing is judged at SS, 0.63 V, 100 C
with 5% OCV, and hold at FF as well, with scan flops and clock gates in from
the first placement.

Floorplan
=========

The die is a rectangle twice as wide as tall, at 46% starting utilization
(cells and macros over the core area). The crossbar is wire-bound, which is why
the utilization is low.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - cells (synthesized netlist at L = 7)
     -
     - 7,112 um2
   * - 2 x ``fakeram7_128x64``
     - 16.72 x 21.6 um
     - 722 um2
   * - 7 x ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - 1,966 um2
   * - total
     -
     - 9,801 um2

At 46% the core needs 9,801 / 0.46 = 21,307 um2. The die is twice as wide as
tall (W = 2H), and the core lies four rows (1.08 um) inside it on every side,
so (2H - 2.16)(H - 2.16) = 21,307 gives H = 104.84 um and a core height of
102.68 um, or 380.3 rows of 0.27 um. Rounded up to 381 rows (102.87 um), the
die is 105.03 um high and 210.06 um wide, the core 207.90 x 102.87 um
(21,387 um2), and the starting utilization 9,801 / 21,387 = 45.8% (run 13 in
runs/).

RTL freeze was declared at commit ``4307565``, and the outline above was
fixed then: a die of 210.06 x 105.03 um (22,063 um2) and a core of
207.90 x 102.87 um, set as numbers in the flow's settings. A later netlist
changes only the utilization, which the floorplan stage prints and the
floorplan check holds to 46% within 2 points, and the check fails when the die
or the core differs from these numbers. An RTL change after the freeze names
the report, review finding or failing test that calls for it in its commit.

::

   north +------------------------------------------------------------------+
         | entry regs         bus corridor (no macros, M4 and M6)  exit regs |
   west  | LLR in  rate      CB0 | B0 B1 | PEs, crossbar,   | B4 B5 |       | east
         |         recovery  CB1 | B2 B3 | survivor select, | B6    |       |
         |                         pointers                                 |
         | code construction, sequencer, CRC, report queue, AXI registers   |
   south +------------------------------------------------------------------+

Soft bits enter at the west edge, pass rate recovery and land in the channel
buffers, which face east toward the PEs. The path banks stand in two groups,
two high, on both sides of the central region of PEs, crossbar and survivor
selection. The west group takes the first half of the banks, rounded up, and
the east group the rest, so at L = 7 banks 0 to 3 stand west and 4 to 6 east.
The east group fills its inner column first, and its outer lower slot is left
to standard cells. Both macro types have all their pins on one edge (M4), so
the west group and the channel buffers are mirrored to turn their pins toward
the centre. A two-high stack is 67.2 um plus its gap in a core of about 102 um,
so the stacks sit flush with the south edge or against the north corridor.
A group of two banks or fewer keeps one row. Every macro has a halo for pin
escape and stays flush with the core's edge or at least 14 um from it, because
shorter rows beside a macro get no tap cells. Control, the report stream and
the registers run along the south edge, near their pins, and under the PE
region.

The through-bus runs in a corridor along the north edge, away from the
crossbar, with its entry registers at the west edge and its exit registers at
the east edge. Its 193 wires cross the die on the horizontal layers M4 (48 nm
pitch) and M6 (64 nm pitch), which give about 34 tracks per um together
once the M6 power straps have taken theirs (see Power grid and IR drop). At
full track use the bus takes 5.6 um, so a corridor of about 12 um leaves half
of its tracks to other nets (estimate). The wire between the stages is about
200 um long and estimated at about 250 ps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Signal pins
     - Layers
   * - west
     - LLR stream, bus entry
     - 250
     - M4, M6
   * - east
     - bus exit
     - 193
     - M4, M6
   * - south
     - clocks and resets, reports, AXI4-Lite, scan
     - 210
     - M5, M7
   * - north
     - none
     - 0
     -

Power grid and IR drop
======================

Signals route on M1 to M7, and M8 and M9 carry power alone. The power-grid
script lays the standard-cell rails on M1 and M2 and, across the whole core,
straps in VDD and VSS pairs on M5 to M9 as the table gives. Via stacks join
the M2 rails to M5, and each strap layer to the next one up. The M9 straps are
the block's supply pins, through which the chip feeds it. The SRAMs' power
pins are M4 bars across the macro. Over each SRAM the script adds M5 straps
0.12 um wide, 0.4 um apart, in pairs at a 2.16 um pitch, joined down to the
M4 bars and up to the M6 straps. A pair of these blocks 6 to 8 of the 45 M5
tracks in its pitch.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width, gap in a pair (um)
     - Pair pitch (um)
     - Share of the layer
     - Tracks a pair blocks, of those in a pitch
   * - M5
     - vertical
     - 0.12, 0.072
     - 5.4
     - 4.4%
     - 6 to 8 of 112
   * - M6
     - horizontal
     - 0.288, 0.096
     - 5.4
     - 10.7%
     - 10 to 12 of 84
   * - M7
     - vertical
     - 0.544, 0.32
     - 10.8
     - 10.1%
     - 18 to 20 of 168
   * - M8
     - horizontal
     - 1.6, 1.6
     - 21.6
     - 14.8%
     - no signal tracks
   * - M9
     - vertical
     - 1.6, 1.6
     - 21.6
     - 14.8%
     - no signal tracks

The share is the two straps' width over the pitch. The track counts follow
from the kit's track pitch (48 nm on M5, 64 nm on M6 and M7) and minimum
spacing, and the range is how a strap can lie across the tracks.

Static IR drop must stay within 3% of the supply on each rail (VDD and VSS),
which is about 19 mV at the 0.63 V of the slow corner. Because the block is
flat, the whole 3% belongs to this level and is measured from the M9 pins.
Each SRAM is counted at 3 mW, 27 mW for the nine, which is about 4.8 mA a
macro at 0.63 V. The two bank groups (12 mW west and 9 mW east, each in about
17 x 70 um) are the densest loads, so the strap pitch is set over them first.
Cell power comes from the activity of the workload run.

Clock trees
===========

Both clocks come in on ports of their own. ``reg_clk`` is ``core_clk`` divided
by two outside the block with aligned rising edges, so the two trees share no
branch, and a path between them gets no clock reconvergence pessimism removal
and the constraints' 33 ps of hold uncertainty instead of 8 ps. Built alone,
the ``reg_clk`` tree is much smaller and reaches its registers early. In
release 1.2 it arrived about 60 ps before ``core_clk`` at the fast corner and
100 ps before it at the slow one. The configuration flops of ``u_regs`` feed
the ``record_*`` registers of ``u_sequencer`` through a single inverter, so
896 of those paths failed hold by up to 72 ps before repair and took 2,800
hold cells.

From release 1.3 the tree stage balances the two trees. After the trees are
built, a chain of ``BUFx4`` cells at the root of ``reg_clk`` brings its mean
arrival at the registers within 5 ps of ``core_clk``'s at the fast corner. It
took three buffers in the release and two in the derivative.

The tree is built to a clock slew at the registers of about 65 ps at the
slow corner (``set_max_transition`` of 85 ps on clock paths, which the tree
builder aims at four fifths of). That is about 41 ps at the typical corner,
against the 60 ps limit. Sharper edges took more and larger buffers. The tree
uses ``BUFx4`` and ``BUFx8``, with a ``BUFx12`` at each root.

Synthesis gives every enable one clock gate, and the tree stage builds the
branch behind each gate. In release 1.2 synthesis had split the enables into
gates of seven registers or fewer, 1,311 gates for 642 enables, and the clock
pins of the gates (2.27 fF each, against 0.49 fF for a flop) were most of the
load on the ungated tree. Sets of two and three bits are gated as well. Gates
stay at ``ICGx1`` to ``ICGx3``, since ``ICGx8DC`` has a 6.17 fF clock pin.

Hold repair
===========

Hold is closed at the fast corner with the constraints' uncertainty and
derate and one margin of 3 ps on top, set once in the flow's settings. The
post-route ECO stage repairs last, on extracted wires, and in release 1.2 its
worst fast-corner hold was within 0.4 ps of the sign-off command's, so 3 ps
covers the difference with room. The tree stage and the repair on global
routes use the same margin. Each repair fixes only the ends under the margin.
The ECO stage still times the ideal mode, where inputs have no driving cell,
so hold at the input ports holds against any neighbour.

Hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` in LVT
and RVT, which the platform's list of unused cells bars along with the other
fractional-drive cells. One of them gives the delay of several ``BUFx2`` in
less area, and the router took them without violations.

.. list-table::
   :header-rows: 1

   * - Hold-repair cells
     - Release 1.2 (run 45)
     - Release 1.3 (run 52)
   * - ``lienz_scd``
     - 7,055 (5,195 tree, 824 routing, 1,036 ECO)
     - 800 (609 tree, 172 routing, 19 ECO)
   * - ``lienz_scd_l8``
     - 7,060 (4,995 tree, 947 routing, 1,118 ECO)
     - 746 (640 tree, 67 routing, 39 ECO)

``make targets`` counts the hold-repair cells of the final layout by stage
and fails above half of release 1.2's count (3,527 and 3,530).

Threshold voltages and power
============================

The layout reads the LVT, RVT and SLVT libraries of the kit in every stage,
and so do the hand-off views, the targets and the timing scripts. SLVT stays
in the survivor-select cone. Elsewhere repair sizes cells and moves them to
RVT where slack allows, and keeps 25 ps of setup in hand at its own estimates,
since the sign-off command read about 10 ps more setup than the post-route
estimate. The worst setup at SS must stay at +25 ps or more.

The SRAMs take most of the power. Of 75.3 mW on the sign-off workload in
release 1.2, 38.1 mW is the SRAMs' Liberty power and 27.0 mW the 3 mW a macro
that the specification adds, so the standard cells spent 10.2 mW. The clock
network (tree buffers and clock gates) was 4.1 mW of that and the registers
2.6 mW. Release 1.3 aims at 3% less power on each macro and no more cell area
than release 1.2, as goals in each macro's sign-off configuration. It spends
72.97 mW on the release and 81.73 mW on the derivative (run 52), with the clock network
at 2.4 and 2.7 mW. The derivative misses its goal of 81.5 mW by 0.23 mW. Its
SRAMs take 72.9 mW, so the goal asks the standard cells for 8.6 mW, and they
spend 8.9 mW.

Derivative: list size 8
=======================

The derivative ``lienz_scd_l8`` is the release's RTL with eight paths, for a
handset that wants the list size that our requirements plan. The top module
stays ``lienz_scd``, so the testbench and every netlist simulation bind it as
they are. The list size reaches the RTL through the define ``SCD_LIST_SIZE``,
which the derivative's design description sets for the design and the bench
alike. Without the define the list size is 7, and the release's synthesized
netlist is the same byte for byte before and after the define was added.

What is seen at the ports does not change: names, clocks, modes, budgets, pin
edges, layers, the IR-drop and SLVT limits and both decode-latency limits,
which have no list-size term. In releases 1.0 to 1.1.1 the ID register reads
the same in both variants. ECO 1 (release 1.2, next section) puts the list size
into its bits 3:0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release ``lienz_scd``
     - Derivative ``lienz_scd_l8``
   * - paths, SRAM macros
     - 7, nine (two channel buffers, seven banks)
     - 8, ten (two channel buffers, eight banks)
   * - survivor selection
     - 14 candidates, 91 comparators, 13-input rank counts
     - 16 candidates, 120 comparators, 15-input rank counts
   * - synthesized cells
     - 48,122
     - 54,596
   * - cells and macros (floorplan stage)
     - 7,096 + 2,689 um2
     - 7,961 + 2,969 um2
   * - die
     - 210.06 x 105.03 um
     - 221.40 x 110.70 um
   * - core
     - 207.90 x 102.87 um (381 rows)
     - 219.24 x 108.54 um (402 rows)
   * - sign-off configuration
     - ``signoff/lienz_scd.toml``
     - ``signoff/lienz_scd_l8.toml``

The outline follows the release's rule from the derivative's first synthesis
(run 31 in runs/). At 46% the core needs 10,930 / 0.46 = 23,762 um2, and
(2H - 2.16)(H - 2.16) = 23,762 gives H = 110.62 um and a core height of
108.46 um, or 401.7 rows. Rounded up to 402 rows (108.54 um), the die is
110.70 um high and 221.40 um wide, the core 219.24 x 108.54 um (23,796 um2),
and the starting utilization 45.9%. The outline was then fixed in the
derivative's settings file and in the floorplan check's table.

The floorplan is the release's with both bank groups full. Banks 0 to 3 stand
west of the PE region and 4 to 7 east, each group two columns of two, with
their pin edges toward the PE region. The channel buffers stay west of the
west group, the bus corridor runs along the north edge, and control, reports
and registers along the south edge. The pins keep the release's edges. The
ten SRAMs count 30 mW toward IR drop, 12 mW in each bank group.

Survivor selection still closes in one cycle, with no multicycle path, and its
cone is again built in SLVT. Before timing repair, the placement's worst
paths were not in it but in the PE step, from the schedule flops ``x_top``
and ``x_stage`` through the channel-buffer select to the stage 1 and stage 2
LLR flops and the bank inputs (run 32). The clock tree stage's repair closed them, and
the routed layout meets setup at SS with +57.1 ps (run 35).

ECO 1: list size in ID
======================

Software in the chip has to tell the two macros apart, and in the frozen
releases both read ``ID`` = 0x5CD0_0100. Release 1.2 therefore changes ``ID``
bits 3:0 to read the list size, 0x5CD0_0107 in ``lienz_scd`` and 0x5CD0_0108
in ``lienz_scd_l8``, as an ECO on each frozen layout. Nothing else changes at
the ports or in the registers.

The RTL change is one parameter. ``scd_regs`` gets ``LIST_SIZE`` from
``lienz_scd`` and builds ``ID`` from it, so the only registers whose next state
changes are the read-data flops ``axi_rdata`` of the set ``ID`` bits: bits 2:0
in the release and bit 3 in the derivative. For each of them the new input is
the old one OR the decode of the ID address (``ar_word_q`` = 0), which the
layout already has because other ``ID`` bits were 1 before. The read
multiplexer also takes counters and status from ``core_clk`` flops, so the
paths into ``axi_rdata`` have the one core period of 1.176 ns, not the register
clock's 2.352 ns.

The ECO keeps the layout of its release. Registers, macros, ports, pins, the
clock tree and every placed cell stay, and one OR2 gate is added for each
changed flop. The new cells go into the nearest free sites, and only the nets
that they touch are routed again. eco/README.rst gives the flow and the limits
on the size of the change, and each ECO has a sign-off configuration of its own
with the macro's limits.

Speed grade: 950 MHz
====================

A chip whose core domain runs at 950 MHz takes ``lienz_scd_950``, a faster
grade of the release macro, as a drop-in replacement. It has the function of
release 1.2 (ECO 1 applied, so ``ID`` reads 0x5CD0_0107), seven paths and nine
SRAMs, and the release's outline (210.06 x 105.03 um), pins, port names, clock
names, modes, pin edges, layers and IR-drop limit. Every cycle count stays as
it is, at the interfaces, in control and in the decode, so the testbench, its
cases and the decode figures are the release's, and a codeword decodes 10.5%
sooner in time. No leaf decision or PE step takes a second cycle, and there is
no multicycle path inside a clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Release ``lienz_scd``
     - Speed grade ``lienz_scd_950``
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 1.052 ns (950.6 MHz)
   * - ``reg_clk``
     - 2.352 ns (425 MHz)
     - 2.104 ns (475.3 MHz)
   * - shift, uncertainty, OCV
     - 5.0 ns, 35 ps setup and 8 ps hold, 5%
     - the same
   * - SRAM power for power and IR drop
     - 3 mW each
     - 3.36 mW each (3 mW at 850 MHz, scaled with the clock)
   * - power goal on the sign-off workload
     - at most 73.0 mW (release 1.3)
     - at most 83.0 mW
   * - cell area goal
     - at most 8,876 um2
     - at most 8,876 um2

Port budgets
------------

The external delays keep their absolute values, because they are the
neighbours' launch and wire delays, which do not shrink with the clock. The
block's share of each core-clock interface is therefore 124 ps smaller than in
the release. After the 35 ps of setup uncertainty, and before setup time and
the clock arrival at the register, the block keeps the following.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside the block
   * - LLR stream, in and out
     - 530 ps
     - 487 ps
   * - bus entry, to the first bus register
     - 640 ps
     - 377 ps
   * - bus exit, from the last bus register
     - 470 ps
     - 547 ps
   * - SCI reports, in and out
     - 590 ps
     - 427 ps
   * - AXI4-Lite, on ``reg_clk``
     - 1,180 ps
     - 889 ps

The chip's AXI4-Lite master keeps 2,104 - 1,180 = 924 ps of its cycle for its
own logic and wires, against 1,172 ps at 425 MHz.

Timing at 1.052 ns
------------------

Every core path loses 124 ps against the release, which closed with +44.0 ps
at SS, so the release's own netlist would have been about 80 ps short. The
grade's synthesis, however, maps for its own period, and the first placement
at 1.052 ns (run 58, ideal clocks, wires estimated from the placement, before
any timing repair) missed by 17.4 ps on 22 endpoints only.

.. list-table::
   :header-rows: 1

   * - Path class
     - Failing at placement
     - Worst at placement
     - Failing at global route
     - Worst at global route
   * - selection loop
     - 0
     - +9.3 ps
     - 0
     - +18.4 ps
   * - through selection
     - 0
     - +15.1 ps
     - 0
     - +22.5 ps
   * - bank to bank
     - 15
     - -9.3 ps
     - 0
     - +46.3 ps
   * - crossbar to PE registers
     - 7
     - -17.4 ps
     - 0
     - +41.9 ps
   * - port interfaces (worst: reports)
     - 0
     - +26.9 ps
     - 0
     - +97.7 ps
   * - between the clocks
     - 0
     - +205.6 ps
     - 0
     - +227.1 ps
   * - others
     - 0
     - +0.6 ps
     - 0
     - +33.6 ps

Global route means the clock tree stage's layout, routed globally and timed
with propagated clocks before the route stage's own repair. The failing paths
all start at a path bank's read port (239.8 ps of clock to output, 218 ps with
the SRAM's 10% derate) and run through the crossbar select (about 110 ps) and
the PE's f and g arithmetic, whose seven-bit carry chain of full adders takes
about 280 ps, into the stage 2 LLR flops or back into a bank's write data.
Wires are 38 to 42 ps of these paths and cells 694 to 732 ps, so the paths
are bound by logic depth, not by distance. The tree stage's repair (sizing and
buffering in LVT and RVT) closed every class, so none of the plan's levers was
needed. SLVT stays in the survivor-select cone (7.8% of the cells at scan swap),
the floorplan and clock tree are the release's, and the RTL is ECO 1's without
change.

The flow repairs setup to the same 25 ps margin at its own estimates as the
release. Sign-off must not be negative here, and the command read about 10 ps
more setup than the post-route estimate on the grade's first layout (run 57),
so 25 ps leaves room for that difference and for the post-route ECO stage,
whose hold cells can land on a near-critical path. A smaller margin would save
little power, since the SRAMs take about 89% of it.

Power and area
--------------

Dynamic power scales with the clock, and so does the specification's
allowance of 3 mW per SRAM, which the grade's limits take as 3.36 mW for power
and IR drop alike. With release 1.3's split (SRAM Liberty 38.1 mW, standard
cells 7.9 mW) the grade comes to about (38.1 + 7.9) x 1.118 + 9 x 3.36 =
81.6 mW before any repair, and its goal of 83.0 mW leaves about 1.4 mW for
SLVT and upsizing. Cell area may not exceed release 1.2's 8,876 um2.
``make targets`` holds the SLVT share at 28% and the hold-repair cells at half
of release 1.2's count (3,527).

Build
-----

The grade synthesizes ECO 1's patched copy of the sources, as the ECO builds
do, but it gets a layout of its own. Its design description sets the clocks at
1.052 and 2.104 ns, and make sets ``CORE_PERIOD_PS`` to 1052 for the grade
alone, which the one SDC reads (every other variant runs at 1176 ps). The pin
placer would choose other slots for another netlist, so the grade places its
pins from a table of the release's final layout (``flow/pins_lienz_scd.txt``,
written by ``scripts/pin_table.py``). Its sign-off configuration keeps the
release's ports, pins, pin order and outline in a ``[frozen]`` table against
the release's final DEF, which shows the drop-in footprint. These changes to
the shared constraints and flow leave the frozen builds as they were: the
synthesized netlists and final DEFs of the release, the derivative and both
ECO builds have the same checksums in run 59 as in run 52.

Spare cells and ECO 2
=====================

A macro that is taped out can later be changed in its metal layers alone, but
only if its base layers hold spare cells. None of the released layouts has any,
so a fix to them is an all-layer ECO like ECO 1. The next base layer set that a
chip takes is the speed grade's, and its revision B carries spares. Revision B
keeps the grade's RTL (release 1.2's function), constraints, outline, pins,
clocks and goals, and supersedes the 1.4 layout of ``lienz_scd_950``.

Spare cells
-----------

A stage after global placement (``flow/spare_cells.tcl``) makes the spares in
clusters. Each cluster holds one gate of each kind that small fixes need, a
tie cell and one or two scan flops.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inverter, buffer
     - INVx1, BUFx2
     - one each in every cluster
   * - NAND2, NOR2, AND2, OR2
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - one each in every cluster
   * - AOI21, OAI21, AOI22
     - AOI21x1, OAI21x1, AOI22x1
     - one each in every cluster
   * - XOR2, XNOR2
     - XOR2x1, XNOR2x1
     - one each in every cluster
   * - scan flop
     - SDFHx1
     - one in a grid cluster, two in a unit cluster
   * - tie cell
     - TIELOx1
     - one in every cluster

The clusters stand on a grid of 7 by 5 sites over the core below the bus
corridor. A site whose cluster would come within 3 um of a macro's halo moves
to the nearest free point within half a grid pitch. Eleven more clusters stand
around the units where a later fix most likely lands: three beside the register
file, two at the report queue, two in the sequencer and four beside survivor
selection. The threshold voltage is an implant mask, so it is chosen here. The
clusters beside the selection cone, and any grid site within 16 um of its
centre, are SLVT, since paths there close only in SLVT, and all others are
LVT. Revision B has 46 clusters with 605 cells (about 1.1% of the cells and
0.9% of the cell area, 76 um2), within the 2% of cell area that the spares
may take.

Every gate input and flop data input is tied to its cluster's tie cell, and the
gate outputs stay open. Gates and tie cells are dont_touch, so repair neither
sizes nor removes them. The spare flops are left free of dont_touch, because the
tree builder would stop on them, and so the clock trees balance them like any
other sink. They sit on ``core_clk``, except the six in the register-file
clusters, which sit on ``reg_clk``. Because they are free, the flow's threshold
swaps take them to RVT like most of the design's flops, so a spare flop in the
selection clusters is slower than the SLVT gates beside it.

The release's flow stitches the scan chains right after the initial placement.
The grade's flow stitches them after the spares are made (initial placement,
global placement, spares, chains, detailed placement), so every spare flop is in
a chain of its clock and a flop that an ECO uses is scanned. The chain ends
then need port buffers of their own, since placement has already buffered the
ports. The release, the derivative and both ECO 1 builds keep their stage
order, and their synthesized netlists and final DEFs keep their checksums.

``make targets`` counts the spares apart (cells, area, kinds, threshold voltage
and flops by clock), and the floorplan check holds the cluster count (32 to 48),
the kinds, the cluster size, the keep-outs, the grid (every free point of the
core within 40 um of a cluster) and the spare flops in the chains by clock.

ECO 2: register map revision 2
------------------------------

ECO 2 (``lienz_scd_950_eco2``) is a metal-only change on revision B. It adds
``STATUS.rpt_held``, a sticky bit that tells software that the report receiver
has held the decoder back, and ``REVISION`` at 0x00C, which reads 1. ``ID``
keeps 0x5CD0_0107, because drivers compare its upper bits. The interface
specification gives the register rules.

The RTL change (``eco/eco2/rtl.patch``, after ECO 1's) needs three new flops and
some twenty gates. The held condition is ``res_valid`` with ``res_ready`` low
while the sequencer is idle, which means that the report queue holds two
reports. It uses registers alone, so no new path starts at ``rpt_ready``. The
write-1-to-clear crosses to the core as a ``reg_clk`` toggle and a ``core_clk``
detector, like ``CTRL.clear``. The three flops are loaded on every edge with no
enable, since a spare flop sits on the free-running clock and synthesis would
otherwise give them a clock gate.

The ECO stage starts from revision B's final database. ``flow/eco_patch.py``
finds the changed endpoints (the read-data flops of ``STATUS`` bit 1 and
``REVISION`` bit 0) and the new registers by simulating both netlists, puts
each new register on the nearest free spare flop of its clock, and builds the
new gates from the spare kinds, nearest first. ``flow/metal_eco.mk`` then
reconnects the spares, routes only the touched nets while every other net is
held as special wiring in a scratch session, splices the new wiring into the
patched DEF, and compares the result with the start. No cell is added,
removed, moved or resized, fillers included, and M8 and M9 stay as they were.
The sign-off configuration holds base layers, clock tree, ports, pins, pin
order and outline in a ``[frozen]`` table against revision B, and its goals
allow no added, removed or resized cell. A path that failed through the spares
would be mended with spare buffers, and ECO 2 needed none.

Verification plan
=================

A Python reference model comes first and is bit-exact with the RTL. It counts
cycles with the same schedule. Its lazy-copy decoder is checked against a plain
SCL decoder that copies whole paths (the lazy-copy check), for n = 5 to 10 and
L = 4 to 8. An independent encoder chain in the model (CRC, input-bit
interleaver, polar encoder, rate matching and channel interleaver) makes the
test codewords.

The self-checking testbench is written from this specification and the
interface specification, by someone other than the RTL's author. It checks
every report bit against the model and measures the latency of every
codeword. It prints the worst figure of a run for each N, and the limits are
1,900 cycles at N = 512 and 3,900 at N = 1,024.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - a full 27-candidate slot sent back to back with its second-stage
       decodes, some at N = 1,024, the worst latency and the activity for
       power
   * - random
     - random payloads, pool widths, E and noise levels, second stages from
       N = 64 to 1,024, bit-exact reports
   * - extremes
     - E at the limits of puncturing, shortening and repetition in both
       stages, and their latency
   * - drops
     - every drop rule (``CTRL.enable`` = 0 and A1 > 64 in cases of their
       own), early and late ``llr_last``, second stages before or without
       their first stage
   * - backpressure
     - ``rpt_ready`` held low and toggled while decodes continue
   * - reset_core, reset_reg, reset_both
     - each reset alone and both together, at the minimum length, from a
       random start state, in mid-traffic and in each cycle of a transfer
       between the clocks, with an access in the first cycle after
   * - regs
     - register map, byte strobes, a read and a write of one register in one
       cycle, commit during traffic, counter clear on both phases

Besides the runs, a four-state simulation checks that no control output is
unknown after reset, a scan simulation shifts through every chain, and the
placement timing run checks the survivor loop and the port budgets at SS with
scan and clock gates in. Equivalence is proven between the RTL and every
netlist that the flow writes, and the sign-off command runs the remaining
checks.
