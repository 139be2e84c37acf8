.. ----------------------------------------------------------------------------
.. interface.rst -- ports, registers and their outcomes at the boundary
.. ----------------------------------------------------------------------------

=====================================
Bafoussam-ASD interface specification
=====================================

1 Design
========

Bafoussam-ASD (module ``asd_top``) decodes flagged RS(544,514) codewords by algebraic
soft-decision decoding. A codeword enters as 136 beats of four soft symbols on the symbol stream
and leaves as 136 beats of four corrected symbols, or as one failure beat, on the codeword stream.
Both streams run on the core clock ``clk``, at 830 MHz or at 900 MHz depending on the speed grade
(the specification, section 14). Configuration and event counters are reached over an
APB slave on ``pclk`` at 100 MHz, which is asynchronous to ``clk``. The decoding algorithm
and its bounds are given in the specification, sections 2 to 4.

The block holds at most two codewords at a time, one in each received-word buffer, and sends its
results in input order. The interfaces of the block are listed in the following table.

==================  =================================================  ======  ============
Interface           Ports                                              Clock   Section
==================  =================================================  ======  ============
Symbol stream       sym_valid, sym_last, sym_data, sym_ready           clk     4
Codeword stream     cw_valid, cw_last, cw_data, cw_ready               clk     5
APB                 psel, penable, pwrite, paddr, pwdata, prdata,      pclk    6
                    pready, pslverr
Clocks and resets   clk, rst_n, pclk, presetn                          none    3
Test                scan_en, test_mode, scan_in, scan_out              both    3.4
==================  =================================================  ======  ============

2 Ports
=======

The ports of ``asd_top`` are listed in the following table. Its parameter LANES (18) is passed to
the banks, the interpolation controller and the factorization partition, which must all be built
with the same value because the ``poly_`` rows carry LANES coefficients. Every input is
sampled on the rising edge of its clock, and every output except those named in section 3.3
leaves a flop.

=================  =====  ===  ======  =========================================================
Port               Width  Dir  Clock   Function
=================  =====  ===  ======  =========================================================
clk                1      in           core clock, 830 MHz or 900 MHz
rst_n              1      in   async   core reset, active low
pclk               1      in           APB clock, 100 MHz
presetn            1      in   async   APB reset, active low
sym_valid          1      in   clk     symbol beat valid
sym_last           1      in   clk     last beat of a frame
sym_data           104    in   clk     four soft symbols (section 4.1)
sym_ready          1      out  clk     beat accepted when sym_valid and sym_ready are high
cw_valid           1      out  clk     codeword beat valid
cw_last            1      out  clk     last beat of a codeword or the failure beat
cw_data            48     out  clk     four corrected symbols and the status byte (section 5.1)
cw_ready           1      in   clk     beat taken when cw_valid and cw_ready are high
psel               1      in   pclk    APB select
penable            1      in   pclk    APB access phase
pwrite             1      in   pclk    APB write
paddr              12     in   pclk    APB byte address
pwdata             32     in   pclk    APB write data
prdata             32     out  pclk    APB read data
pready             1      out  pclk    APB transfer done
pslverr            1      out  pclk    APB error response
scan_en            1      in   both    scan shift enable, 0 in functional mode
test_mode          1      in   both    test mode, 0 in functional mode
scan_in            9      in   both    chains 0 to 7 on clk, chain 8 on pclk
scan_out           9      out  both    tied low in RTL, driven by the chains after stitching
=================  =====  ===  ======  =========================================================

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` clocks the whole datapath, the received-word buffers and both hardened partitions.
``pclk`` clocks only the APB register file. The two clocks have no phase relation. Every signal
that crosses between them passes a two-flop synchronizer (``asd_sync``), and multi-bit values
cross only as held data under a request and acknowledge handshake (section 7). Every latency
through a synchronizer in this document assumes that its first flop takes a change on the first
edge after it, as simulation does. A change that falls within that flop's setup and hold window
can be taken one edge later.

The frequency of ``clk`` depends on the speed grade, as given in the following table, and
``pclk`` is 100 MHz in both.

=======================  ==========  ==========
Grade                    clk         Period
=======================  ==========  ==========
830 MHz                  830 MHz     1,204.8 ps
900 MHz                  900 MHz     1,111.1 ps
=======================  ==========  ==========

A latency counted in edges or cycles of one clock holds for both grades. A time in ns names the
grade to which it belongs, and a figure measured across the two clocks comes from benches that run
``clk`` at the 830 MHz period.

3.2 Reset synchronization
-------------------------

``rst_n`` and ``presetn`` are asynchronous at the ports. Each is synchronized in its own domain by
two flops, so that both its assertion and its release reach the logic on a clock edge. Every
functional flop of the block has a synchronous reset or none. The synchronized core reset passes
two more register stages before it reaches the units of the top and the ``rst_n`` ports of the
banks and the factorization partition. The last stage takes the stage before it and that stage's
input together, so it asserts one edge after the synchronizer's output falls and releases two
edges after it rises. The latencies are given in the following table, counted in rising edges of
the named clock after the port changes.

=================================================  ==========  =============
Event                                              Clock       Latency
=================================================  ==========  =============
rst_n falls, core logic enters reset               clk         3 edges
rst_n rises, core logic leaves reset               clk         4 edges
rst_n falls, STATUS[0] sets                        pclk        2 or 3 edges
                                                               after the core
rst_n rises, STATUS[0] clears                      pclk        2 edges
                                                               after the core
rst_n falls, STATUS[1] sets                        pclk        3 or 4 edges
                                                               after the core
presetn falls, APB logic enters reset              pclk        2 edges
presetn rises, APB logic leaves reset              pclk        2 edges
=================================================  ==========  =============

STATUS[1] sets after a core reset even when the reset is too short for STATUS[0] to show it, and
it is already set when a configuration transfer is in flight. presetn holds it set through the APB
reset.

A pulse that stays low across two rising edges of its clock, one period with the first flop's
setup and hold, is always seen. A shorter pulse, even one that spans no rising edge, may or may not
be seen, because the first synchronizer flop can settle either way. A pulse that is seen is a full
reset of its domain.

In the core, a level sampled by k edges holds every unit in reset for k + 1 cycles, so a pulse of
one edge gives two cycles. Two cycles is what every unit needs, because the banks' exchange input
registers and the expansion unit's conversion flag take their reset value only in the second cycle
of a reset. A level sampled low, high and low on three edges in a row holds the units in reset for
four cycles without a break. In the APB logic every register takes its reset value in the first
cycle, so a pulse of one ``pclk`` edge is a full reset there.

The block does not filter short pulses, because a pulse that the synchronizer has sampled cannot
be told from a reset that the parent asked for. A parent that must ignore glitches filters them
before the port.

3.3 Handshake outputs during reset
----------------------------------

``sym_ready`` and ``cw_valid`` are gated by the core reset that the receiver and the transmitter
see, and ``pready`` by the synchronized APB reset. Each falls in the same cycle in which the
logic behind it enters reset, so no transfer completes on a port whose logic is in reset. Note
that up to three ``clk`` edges (two ``pclk`` edges for APB) separate the port's fall from that
cycle. Transfers completed in that window belong to the traffic that the reset drops.

3.4 Test mode
-------------

With ``test_mode`` high, each reset port drives its logic directly and the synchronizer is
bypassed, because the synchronizer flops are kept out of the scan chains. The two register stages
of the core reset remain, and the last one takes the port and the stage before it, so the core
units enter reset on the first ``clk`` edge after ``rst_n`` falls and leave it on the second
edge after it rises. ``test_mode`` and ``scan_en`` must be low in functional operation.
``scan_en`` also opens every clock gate.

The scan chains are stitched in layout. ``scan_in[3:0]`` feeds the chain inputs of the four banks
and ``scan_in[7:4]`` those of the factorization partition until stitching replaces these
connections, and ``scan_out`` is tied low in RTL. Chain 8 holds the ``pclk`` flops.

4 Symbol stream
===============

4.1 Beat format
---------------

A beat carries four symbols in stream order. Beat b (0 to 135) and symbol s (0 to 3) hold stream
index k = 4b + s, which is code position i = 543 - k, so the first symbol of a frame is c_543. The
fields of symbol s are listed in the following table.

=====================  =======================================================================
Bits of sym_data       Field
=====================  =======================================================================
[26s+9 : 26s]          hard decision
[26s+19 : 26s+10]      second choice
[26s+25 : 26s+20]      reliability, 0 to 63, larger means the hard decision is more trustworthy
=====================  =======================================================================

4.2 Flow control
----------------

A beat is accepted on a rising edge of ``clk`` with ``sym_valid`` and ``sym_ready`` high. Once
``sym_valid`` is high, it stays high with the beat unchanged until the beat is accepted or
``rst_n`` is asserted, however long that takes. ``sym_ready`` is low in each of the following
cases:

* while the core logic is in reset,
* after the core reset until the configuration has arrived from the APB side (section 7.1),
* while neither buffer is free,
* from the cycle after a good frame closes until the prepare stage has taken the frame's syndromes
  and LRP list (about 60 cycles after prepare starts),
* while the frame's closing writes are made (four or five cycles after the last beat).

While beats are dropped after a long frame, from the cycle after its 136th beat up to the closing
``sym_last``, ``sym_ready`` is high whether a buffer is free or not, even in the cycles of that
frame's closing writes.

4.3 Framing
-----------

A frame closes at ``sym_last`` or at its 136th beat, whichever comes first. The outcome of each
kind of frame is given in the following table.

=================================  ================================================================
Frame                              Outcome
=================================  ================================================================
sym_last on beat 136               good frame, decoded and sent as 136 beats or one failure beat
sym_last on beat 1 to 135          short frame, answered by one failure beat with status 8'h03
no sym_last on beat 136            long frame, answered by one failure beat with status 8'h03.
                                   The beats after it are dropped up to and including the next
                                   sym_last.
=================================  ================================================================

Framing failures leave in input order with the other codewords and are counted in FAILED and
FRAMING. Note that after a missing ``sym_last`` the following frame is dropped whole, because its
own ``sym_last`` ends the drop.

4.4 Configuration of a codeword
-------------------------------

The core holds the last configuration received from the APB side. A frame copies it into its own
context when its first beat is accepted, and every later stage of that codeword uses the copy, so
each frame sees one whole configuration, never a mix of two. A frame uses the last value that the
core took two or more cycles before the edge that accepts its first beat. Section 7.1 gives the
first frame that uses a written value.

5 Codeword stream
=================

5.1 Beat format
---------------

A decoded codeword leaves as 136 beats in stream order, with ``cw_last`` on beat 135. A failure
leaves as one beat with ``cw_last`` high. The fields are listed in the following table.

=====================  =======================================================================
Bits of cw_data        Field
=====================  =======================================================================
[10s+9 : 10s]          corrected symbol of stream index 4b + s, zero in a failure beat
[47:40]                status byte of the codeword, the same on every beat (section 5.2)
=====================  =======================================================================

5.2 Status byte
---------------

The status byte is listed in the following table.

======  ==========================================================================
Bits    Meaning
======  ==========================================================================
[0]     failure, no candidate was found or the frame had a framing error
[1]     framing error (a framing failure has status 8'h03)
[3:2]   number of candidates found by the factorization, 0 to 3
[7:4]   number of corrected reliable positions of the sent candidate, 0 to 15
======  ==========================================================================

A decoding failure has [0] = 1, [1] = 0 and [7:4] = 0.

5.3 Flow control and order
--------------------------

A beat is taken on a rising edge of ``clk`` with ``cw_valid`` and ``cw_ready`` high. While
``cw_ready`` is low, the beat on ``cw_data`` and ``cw_last`` holds. ``cw_ready`` may stay low for
any time. The decoder then stalls and, once both buffers are full, stops taking symbols. After a
beat is taken the next one follows in the next cycle when ``cw_ready`` stays high, so a codeword
takes 136 cycles at full rate (163.9 ns at 830 MHz, 151.1 ns at 900 MHz). Codewords leave in the
order their frames were accepted.

6 APB register file
===================

6.1 Transfers
-------------

The slave follows APB with ``pready`` and ``pslverr``. Every transfer completes with no wait state,
except a read of a counter, which waits for a snapshot from the core. With the core running, such
a read has 4 wait states at either grade and at any phase of the two clocks, because the core
acknowledges at most 4 ``clk`` cycles after the request rises, before the next ``pclk`` edge.
``prdata`` is zero on every write and on every error response.

6.2 Register map
----------------

The registers are listed in the following table. Addresses are byte addresses and are decoded in
full, so any other value of ``paddr``, including one with ``paddr[1:0]`` nonzero, is unmapped.

=======  ==========  ====  ==============  =====================================================
Offset   Name        Type  Reset value     Content
=======  ==========  ====  ==============  =====================================================
0x000    ID          RO    32'h4153_4401   identification
0x004    CONFIG      RW    32'h0000_13A0   decoding parameters (section 6.3)
0x008    STATUS      RO    32'h0000_0002   crossing state (section 6.4), core running
0x010    DECODED     RO    0               codewords sent with failure = 0
0x014    FAILED      RO    0               failure beats sent, framing failures included
0x018    FRAMING     RO    0               framing failures sent
0x01C    CORRECTED   RO    0               symbols changed in the codewords sent
=======  ==========  ====  ==============  =====================================================

The reset value of STATUS is seen while the first configuration transfer after presetn is
pending.

6.3 CONFIG
----------

CONFIG keeps the bits written to its fields and reads them back. The core uses the effective
values given in the following table. Other bits are ignored on write and read as 0.

=======  ========================  =========  ============================================
Bits     Field                     Default    Effective value
=======  ========================  =========  ============================================
[7:0]    cost budget               160        0 acts as 1, above 160 acts as 160
[9:8]    largest multiplicity      3          0 acts as 1
[12]     second choice enable      1          as written
=======  ========================  =========  ============================================

A write takes effect in the APB domain at the end of its access phase, so a read that follows
returns the new value. The core receives it by the transfer of section 7.1.

6.4 STATUS
----------

The STATUS bits are listed in the following table.

======  ==========================================================================
Bits    Meaning
======  ==========================================================================
[0]     core in reset, the synchronized core reset as seen in pclk (section 7.3)
[1]     configuration transfer pending, until the core has taken the value. A CONFIG
        write sets it for every read set up after its access phase, and presetn and a
        core reset set it as section 3.2 gives.
======  ==========================================================================

A read returns the bits as they stand at the ``pclk`` edge that ends its setup phase, so a bit
that changes on that edge is returned with its old value.

6.5 Counters
------------

The four counters are 32 bits wide, count in ``clk``, wrap to zero, and are cleared by the core
reset only. DECODED and FAILED count when the last beat of a codeword is taken, FRAMING counts
the framing failures among FAILED, and CORRECTED adds the number of symbols in which the sent
word differs from the received hard decisions. A read of any counter takes a snapshot of all
four in one ``clk`` cycle, so four reads that follow one another can differ by events that fall
between them. An event counted in the cycle of the snapshot is either in it or in the next one.
Each counter adds in two 16-bit halves, and the carry reaches the upper half one cycle later. A
snapshot waits out a pending carry, so it always holds whole values.

6.6 Responses
-------------

The outcome of every kind of access is given in the following table.

=======================================  =========  =======  ====================================
Access                                   pslverr    Waits    Effect
=======================================  =========  =======  ====================================
read ID, CONFIG, STATUS                  0          0        value
read a counter, core running             0          4        snapshot value
read a counter, STATUS[0] = 1            1          0        prdata = 0
read a counter that waits when the       1 or 0     \-       pslverr 1 and prdata = 0, in the cycle
core enters reset                                            after STATUS[0] is set, or, when its
                                                             snapshot was taken before the reset,
                                                             pslverr 0 and that snapshot
write CONFIG                             0          0        stored, transfer to the core
write ID, STATUS or a counter            1          0        none
read or write an unmapped address        1          0        none, prdata = 0
=======================================  =========  =======  ====================================

7 Clock-domain crossings
========================

7.1 Configuration transfer
--------------------------

The effective CONFIG value crosses to the core by a four-phase request and acknowledge handshake
with held data (``asd_config_cdc``). The APB side loads a held word and raises its request only
while the previous acknowledge is low, and the core takes the held word on the first cycle in
which it sees the request. A transfer is started by a CONFIG write, by the end of presetn (the
defaults), and whenever the core holds no configuration, which is the case from its reset until
a transfer lands. The last case covers a core reset too short to be seen in ``pclk``. Writes made
while a transfer is in flight are merged into one further transfer of the latest value, so the
core always ends with the value that CONFIG reads back. A transfer starts 2 ``pclk`` periods
after the write that asks for it and keeps the crossing busy for 6 ``pclk`` periods, so a write
that completes less than 6 ``pclk`` periods after the previous one waits behind its transfer.

With no transfer in flight, the core takes a written value at most 2 ``pclk`` periods and 3
``clk`` cycles after the write completes. In that case every frame whose first beat is accepted
more than 2 ``pclk`` periods and 4 ``clk`` cycles after the write completes uses the new value.
After a core reset, ``sym_ready`` can rise at most 5 ``pclk`` periods and 5 ``clk`` cycles after
the core logic leaves reset. A transfer started while the core is still in reset lands in its
first cycles out of reset (7 ``clk`` cycles from rst_n to ``sym_ready`` in the tb_top core reset
run).

7.2 Counter snapshot
--------------------

A counter read raises a request to the core (``asd_counters``), which copies the four counters
into a held register and acknowledges. The APB side returns the selected word when it sees the
acknowledge and drops its request. A new request waits until the previous acknowledge has fallen.

The core copies the counters only while it is out of reset. The held word and the acknowledge are
outside the core reset, so a core reset of any length does not disturb the handshake. The word
stays as copied until the request has fallen, and the acknowledge falls only after the request.

7.3 Core in reset
-----------------

A flop in ``clk`` that follows the synchronized core reset is synchronized to ``pclk`` and gives
STATUS[0]. It lets counter reads complete without the core (section 6.6). The flop takes the stage
before the units' last reset stage, so it rises one cycle after the units enter reset and falls
when they leave it. A core reset shorter than about one ``pclk`` period can pass without STATUS[0]
being seen, and a level sampled low, high and low on three edges in a row gives two pulses of the
flop while the units stay in reset. A counter read that waits across a reset that STATUS[0] does
not show completes with pslverr = 0. It returns the snapshot taken before the reset if there is
one, and otherwise the cleared counts, which the core copies once it has left reset.

8 Reset behaviour
=================

The outcome of each reset applied alone, during traffic, is given in the following table.

=====================  ==========================================  ==========================================
Item                   rst_n alone                                 presetn alone
=====================  ==========================================  ==========================================
codewords in flight    dropped, including beats already accepted   unaffected
                       and a codeword partly sent; no cw_last
                       follows for it
sym_ready, cw_valid    low from the cycle the core logic enters    unaffected
                       reset
core configuration     reset, then taken again from CONFIG, which  defaults sent and taken at once. Codewords
                       kept its value                              already started keep their context copy.
                                                                   A CONFIG write is lost, and the core keeps
                                                                   its earlier value until the defaults land,
                                                                   when the APB logic enters reset within the
                                                                   two ``pclk`` cycles after the write
                                                                   completes or while the write waits behind
                                                                   a transfer in flight.
counters               cleared                                     kept
APB registers          kept                                        CONFIG returns to 32'h0000_13A0
APB transfers          complete, counter reads as section 6.6      pready low during the reset. A transfer
                       gives                                       held across it completes afterwards.
=====================  ==========================================  ==========================================

The first accesses after each reset ends behave as follows.

* After rst_n: a symbol beat presented in the first cycle is held until ``sym_ready`` rises, which
  happens once the configuration has arrived (section 7.1). The first frame after the reset uses
  the value that the core has taken when the frame starts. This is the value CONFIG holds, unless
  a CONFIG write was still waiting behind a transfer in flight when the reset came. The core then
  first takes the transfer in flight again, and the written value follows as section 7.1 gives it.
  No codeword is output until a new frame has been decoded.
* After rst_n: an APB counter read completes with pslverr = 1 while STATUS[0] is still set, and
  with the cleared counter values after it has cleared.
* After presetn: a transfer whose setup phase falls in the first ``pclk`` cycle completes normally
  with no wait state. A transfer whose setup phase was inside the reset and whose access phase
  follows it is decoded in the access phase and completes with one wait state.

9 Common resources and ordering
===============================

The outcome wherever two requests can meet on one address or resource is given in the following
table.

=================================================  ===============================================
Situation                                          Outcome
=================================================  ===============================================
two clients request one buffer in one cycle        the client of lower index (section 10.2) is
                                                   granted, the other keeps its request and is
                                                   served in a later cycle
two clients request different buffers              both are granted in the same cycle
read of a buffer word in the cycle after a write   returns the new data
to it
read and write of one address in one cycle on a    the read returns the old data, as the macro
two-port macro (bank, factorization partition)     models do. The bank never reads and writes one
                                                   row in one cycle and asserts it.
write cycle of a single-port buffer                the macro also returns the old word, which the
                                                   arbiter never passes on (no buf_rvalid)
CONFIG written while a codeword is in flight       the codeword keeps its context copy. Later
                                                   frames take the new value as section 4.4 gives.
two CONFIG writes in quick succession              the core ends with the second value
counter event in the cycle of a snapshot           the order is free (section 6.5)
APB access while the core is in reset              section 6.6 and section 8
framing error                                      section 4.3
=================================================  ===============================================

10 Internal interfaces
======================

10.1 Received-word buffers
--------------------------

Two single-port 256 x 128 memories (``u_buffer0``, ``u_buffer1``) hold one codeword each. Their
word map is given in the following table.

===========  ===================================================================================
Words        Content
===========  ===================================================================================
0 to 135     received beat b at word b, bits [103:0] as sym_data, [127:104] zero. The scorer
             replaces the hard fields of the sent candidate before output.
136 to 165   LRP record of rank r at word 136 + r: [9:0] position, [19:10] hard, [29:20] second,
             [35:30] reliability, [45:36] z_hard, [55:46] z_second, [65:56] inv_p, [75:66]
             locator, [77:76] m_hard, [79:78] m_second
166          context: [7:0] budget, [9:8] largest multiplicity, [10] second choice enable,
             [11] framing error, [12] LRP records valid
167          result record: [7:0] status byte, [17:8] symbols changed
168 to 215   candidate store of the scorer, 16 words for each of up to three candidates
===========  ===================================================================================

In the candidate store, word w of candidate c is word 168 + 16c + w and holds four entries at
bits [32l+20 : 32l] (l = 0 to 3). Entry n = 4w + l is a correction at a reliable position for
n = 0 to 15 and the value at LRP rank n - 16 for n = 16 to 45. An entry holds [20] changed,
[19:12] word of the position, [11:10] symbol of the position, [9:0] candidate symbol.

10.2 Buffer arbiter
-------------------

``asd_buffer_arb`` grants one access per buffer and cycle. Each client drives the ports listed in
the following table.

===================  ====  ==================================================================
Port                 Dir   Function
===================  ====  ==================================================================
buf_req              out   access request, held until granted
buf_we               out   write
buf_addr[8:0]        out   [8] buffer, [7:0] word
buf_wdata[127:0]     out   write data
buf_gnt              in    granted in this cycle, combinational from the requests
buf_rvalid           in    read data valid, two cycles after a read grant
buf_rdata[127:0]     in    read data
===================  ====  ==================================================================

The priority, highest first, is: receiver (0), prepare (1), interpolation controller (2),
scorer (3), transmitter (4). The receiver writes only the buffer allocated to it and prepare works
only on another buffer, so both are granted at once in every cycle. The other clients must
tolerate a refused request.

10.3 Stage control
------------------

``asd_sequencer`` starts the stages of each buffer in input order. Every stage unit has the
ports listed in the following table, with X one of prepare, interp, score and tx.

==============  ====  =======================================================================
Port            Dir   Function
==============  ====  =======================================================================
X_start         in    one-cycle pulse, taken only while X_busy is low
X_buffer        in    buffer index, valid with X_start
X_busy          out   high while the unit works on a codeword
X_done          out   one-cycle pulse at the end of the stage, with X_busy low in that cycle
==============  ====  =======================================================================

The scorer is started when its buffer's interpolation is done and then takes the candidate list
from the factorization partition as it arrives. The scorer ends by writing word 167, after which
the transmitter reads word 167 and then words 0 to 135. A framing error skips prepare,
interpolation and scoring, and the receiver writes word 167 itself.

10.4 Candidate port
-------------------

The factorization partition sends its candidates to the scorer on the ``cand_`` port
(valid and ready). The beat kinds are listed in the following table.

=====  ==============================================================================
Kind   Content
=====  ==============================================================================
0      correction at a reliable position: cand_position = i, cand_value = v_i, nonzero
1      LRP value: cand_index = rank (0 to 29, in order), cand_value = z_cand
2      end of candidate: cand_value[3:0] = number of kind 0 beats
3      end of list: cand_value[1:0] = number of candidates sent, 0 to 3
=====  ==============================================================================

Each candidate sends its kind 0 beats in any order, then 30 kind 1 beats, then kind 2. Rejected
series send nothing. ``cand_ready`` leaves a flop and is high while the scorer's two-beat input
queue has room, from the cycle after score_start until a kind 3 beat is taken. The scorer takes
one beat a cycle within a store word and waits about six cycles at each store word boundary.
The scorer computes each candidate symbol and its cost as the specification, section 3.9, states.
After the kind 3 beat it patches words 0 to 135 with the chosen candidate and writes word 167 in
at most 228 cycles (tb_score run of section 11). Beats of a fourth candidate are taken and
ignored.

10.5 Polynomial port
--------------------

The interpolation controller sends the LRP positions, the locators and Q to the factorization
partition on the ``poly_`` port (valid and ready: poly_valid, poly_ready, poly_last,
poly_kind[1:0], poly_zdeg[1:0], poly_row[2:0], poly_data[LANES*10-1:0]). Kind 0 carries the LRP
positions and kind 1 the locators X_i, with lane l of beat n holding rank n LANES + l and zero
past rank 29. Kind 2 carries row poly_row of z-degree poly_zdeg of Q, lane l holding the
coefficient of x^(LANES poly_row + l). All kind 0 beats come first, then all kind 1 beats, then
the 32 kind 2 beats in the order b = 0 to 3, row 0 to 7, with poly_last on the last. The partition
takes a new polynomial only after its previous candidate list has ended.

10.6 Bank exchange
------------------

Each bank (``u_bank0`` to ``u_bank3``, one netlist) has the exchange ports listed in the following
table. Every ``xo_`` bit leaves a flop and every ``xi_`` bit enters a flop with no logic ahead of
it. The spine (``asd_pivot`` inside ``asd_interp_ctrl``) registers both directions, so the
exchange takes one cycle each way. All banks receive the same ``xi_`` beats except ``xi_pivot``,
which is one wire per bank.

===========================  ====  ==========================================================
Port                         Dir   Function
===========================  ====  ==========================================================
xi_valid                     in    a beat is present
xi_op[1:0]                   in    beat kind (next table)
xi_point_x[9:0]              in    x of the point, or the weighted degree at INIT
xi_point_y[9:0]              in    z of the point, or the row address
xi_r[1:0], xi_s[1:0]         in    Hasse derivative orders of the point
xi_pivot                     in    this bank is addressed (INIT) or is the pivot (DECIDE)
xi_pivot_discrepancy[9:0]    in    pivot discrepancy (DECIDE), or the row plan (PASS)
xi_coef[LANES*10-1:0]        in    row data (INIT), lane weights (PASS) or the pivot row
xo_valid                     out   xo_discrepancy holds a final discrepancy, for one cycle
xo_discrepancy[9:0]          out   discrepancy accumulator
xo_degree[11:0]              out   weighted degree, two's complement
xo_coef[LANES*10-1:0]        out   row read from the bank's memory
===========================  ====  ==========================================================

The beat kinds are listed in the following table. The pivot rows of a pass travel on ``xi_coef``
with ``xi_valid`` low, at times the bank knows from its own row plan.

====  ======  ============================================================================
Code  Beat    Use
====  ======  ============================================================================
0     INIT    writes one of the 32 rows, the row data in the addressed bank and zero in the
              others; 32 INIT beats start every codeword and load g_j = z^j, wdeg_j = -j
1     PASS    starts a pass over the rows of the plan, with the point of the constraint whose
              discrepancy the pass accumulates
2     DECIDE  pivot decision of the constraint that ended the previous pass
3     READ    reads one row for the readout of Q, never during a pass
====  ======  ============================================================================

The fixed latencies of the exchange are given in the following table.

=====================================================  ======
From, to                                               Cycles
=====================================================  ======
controller beat to the bank's input flops              2
PASS in the bank to row 0 on xo_coef                   4
xo_valid to DECIDE in the bank                         2
xo_valid to row 0 written (turnaround, at most 8)      6
PASS to PASS of one constraint with G active rows      G + 7
READ from the controller to the spine row register     7
=====================================================  ======

10.7 Counter events
-------------------

The transmitter reports each codeword once, in the cycle after its last beat is taken, on the
signals listed in the following table. The counters register them before adding.

==================  ======================================================
Signal              Meaning
==================  ======================================================
event_decoded       status[0] = 0
event_failed        status[0] = 1
event_framing       status[1] = 1
event_corrected     status[0] = 0, with corrected_amount[9:0] = word 167
                    bits [17:8]
==================  ======================================================

11 Verification
===============

The unit testbenches in tests/unit/back/ check this interface and run in Verilator. The command
``tests/unit/back/run.sh [bench ...]`` builds and runs them, and ``TOP_CASE=name`` selects the
case of tb_top, which is left out of the default list because it builds the whole top. Each bench
prints PASS or FAIL, and a bench that cannot build or gives no verdict fails.
``tests/unit/back/mutants.sh`` builds each bench against copies of rtl/ with one deliberate fault
each and requires the bench to fail on every fault. The benches are listed in the following
table.

==========  ==================================================================================
Bench       Checks
==========  ==================================================================================
tb_apb      every register, read-back masks and effective CONFIG values, error responses,
            zero wait states, counter snapshots, the carry between counter halves and a
            snapshot during it, wrap at 32 bits, a counter read pending when the core
            enters reset, accesses during and in the first cycle after each reset, pready in
            APB reset, the configuration crossing after each reset
tb_arb      grants against a reference priority model, read data and buf_rvalid timing, writes
            then reads through both buffers, grants held off in reset
tb_tx       beats, status and cw_last against the buffer contents, failure and framing records,
            random backpressure with a competing reader, held beats, counter events, reset in
            mid-codeword and a start in the first cycle after it
tb_score    scoring, tie-break, patching and the result record against tb_score.py (18 cases,
            up to three candidates, 15 corrections, corrections sharing a word), with random
            gaps and a competing reader, and a reset while candidates arrive
tb_model    scorer and transmitter together against the reference model: the LRP records and
            candidate beats dumped by model/dump.py for every frame of seven committed cases and
            the expected output beats of those cases, with overlap of two codewords
tb_top      asd_top on a committed case (random input gaps, cw_ready high in N% of cycles with
            +ready=N), every output beat, the counters DECODED, FAILED and FRAMING against the
            expected statuses (CORRECTED printed only), handshakes low in reset; with
            +core_reset a core reset 700 cycles after the first codeword and the whole case
            again after it, with +apb_reset an APB reset in mid-traffic and a CONFIG read
            right after it
==========  ==================================================================================

tb_top was run at LANES = 18 on all eight committed cases, in both reset modes on the workload and
reset cases, and with +ready=50 on the workload case. The framing case covers the outcomes of
section 4.3. The budget case has one CONFIG line per frame, which tb_top writes while the previous
frame is in flight, so it covers the configuration rule of section 4.4. Every
committed case gives one candidate per frame, so tb_model and tb_top do not exercise two or three
candidates, which tb_score covers. The figures quoted in this document come from the runs of these
benches.
