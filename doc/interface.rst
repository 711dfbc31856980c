.. ===========================================================================
.. interface.rst
.. Amiensel-XPI ports, registers and host protocol
.. ===========================================================================

================================
Amiensel-XPI interface
================================

1. Partition ports
==================

The partition ``xpi_part`` has the following ports. All are synchronous to
``clk_smp``.

================  =====  =====  ============================================
Port              Width  Dir    Function
================  =====  =====  ============================================
``clk_smp``       1      in     sample clock
``rst_smp_n``     1      in     reset, active low
``sym_valid``     1      in     symbol present
``sym_co_i``      8      in     co-polar sample I, two's complement
``sym_co_q``      8      in     co-polar sample Q
``sym_xp_i``      8      in     cross-polar sample I
``sym_xp_q``      8      in     cross-polar sample Q
``sym_slot``      8      in     carrier slot
``sym_psk8``      1      in     1 for 8PSK, 0 for QPSK
``cfg_step``      4      in     LMS step as a right shift
``cfg_adapt``     1      in     0 freezes the taps
``exp_valid``     1      out    a matrix was written back
``exp_slot``      8      out    its carrier slot
``exp_taps``      96     out    short taps of the written-back matrix
``sym_early``     1      out    the exported symbol's carrier returned
                                within 8 slots
``scan_en``       1      in     scan shift enable
``test_mode``     1      in     test mode (reset synchronizer bypass)
``scan_in``       4      in     scan chain inputs
``scan_out``      4      out    scan chain outputs
================  =====  =====  ============================================

``exp_slot``, ``exp_taps`` and ``sym_early`` are valid only while
``exp_valid`` is high, and are held at their last values otherwise.

2. Top ports
============

The top ``xpi_top`` has the following ports.

====================  =====  =====  ==========================================
Port                  Width  Dir    Function
====================  =====  =====  ==========================================
``clk_smp``           1      in     sample clock, 135 MHz
``clk_host``          1      in     host clock, 50 MHz, asynchronous
``rst_smp_n``         1      in     sample domain reset, active low
``rst_host_n``        1      in     host domain reset, active low
``symN_valid``        1      in     stream N (0 to 3) symbol present
``symN_co_i``         8      in     as the partition's ``sym_*`` ports
``symN_co_q``         8      in
``symN_xp_i``         8      in
``symN_xp_q``         8      in
``symN_slot``         8      in
``symN_psk8``         1      in
``host_req``          1      in     host request
``host_we``           1      in     1 for a write
``host_addr``         12     in     word address
``host_wdata``        32     in     write data
``host_ack``          1      out    acknowledge
``host_rdata``        32     out    read data (section 3), 0 while
                                    ``host_ack`` is low
``alarm``             1      out    alarm, from a ``clk_host`` register
``scan_en``           1      in     scan shift enable
``test_mode``         1      in     test mode
``scan_in``           20     in     scan chain inputs
``scan_out``          20     out    scan chain outputs
====================  =====  =====  ==========================================

Chains 0 to 3 are the top's own (chain 3 holds the ``clk_host`` flops).
Partition p's chains are ``scan_in[4+4p+3:4+4p]`` and ``scan_out[4+4p+3:4+4p]``.

3. Host protocol
================

The host port is synchronous to ``clk_host`` and uses a four-phase handshake.
The host raises ``host_req`` with ``host_we``, ``host_addr`` and
``host_wdata`` stable. The block raises ``host_ack``, with ``host_rdata`` for
a read. The host then drops ``host_req`` and the block drops ``host_ack``.
Address and data must stay stable until ``host_ack`` rises, and
``host_req`` must not fall before it. The next request may be raised right
after the ``clk_host`` edge at which ``host_ack`` falls, so that the
following edge, the first at which ``host_ack`` is low, samples it high.

While ``host_ack`` is high for a write, ``host_rdata`` carries the addressed
register's value before the write, and 0 for a write to a result half or to
an unmapped address. For a write to a reference half its value is undefined.

The bridge captures address, data and the write flag when it accepts a
request, and passes a request level to ``clk_smp`` through a two-flop
synchronizer. The sample side performs the access and raises its acknowledge
level, which returns through a two-flop synchronizer. The bridge then loads
the read data, raises ``host_ack`` and drops its request level.
``host_ack`` falls at the first ``clk_host`` edge that sees ``host_req`` low.
The bridge accepts the next request only when the returned acknowledge is low
again. A host that drops ``host_req`` before ``host_ack`` still has its access
made, and then sees ``host_ack`` high for one ``clk_host`` cycle.

4. Address map
==============

Word addresses 0x000 to 0x7FF form the carrier table. Bits 10:9 select the
partition, bits 8:1 the slot, and bit 0 the word, as the following table
shows.

=========  ======  ==========================================================
Bit 0      Access  Data
=========  ======  ==========================================================
0          R/W     reference half in bits 15:0 (bit 15 enable, bits 14:10
                   stored but unused, bits 9:0 signed level in 1/16 dB),
                   bits 31:16 read 0
1          R       result half in bits 31:0, writes ignored
=========  ======  ==========================================================

The registers from 0x800 are listed below. Unmapped addresses read 0, ignore
writes, and are acknowledged.

=======  ==============  ======  ==========  ========================================================
Address  Name            Access  Reset       Content
=======  ==============  ======  ==========  ========================================================
0x800    ID              R       0x58504931  identification
0x801    CONTROL         R/W     0x103       bits 3:0 ``cfg_step``, bit 8 adapt, bit 9+p holds partition p
0x802    LOSS_MARGIN     R/W     0x30        bits 7:0 margin, 1/16 dB
0x803    ALARM_STATUS    R/W1C   0x2         bit 0 loss, bit 1 table cleared
0x804    ALARM_MASK      R/W     0x0         bit 0 masks the loss status
0x805    FIRST_LOSS      R       0x0         bit 31 loss status, bits 9:0 carrier of the first loss
0x806    EARLY_STATUS    R/W1C   0x0         bit p: partition p raised ``sym_early``
0x810+p  EXP_ARRIVED[p]  R       0           exports arriving at the intake
0x814+p  EXP_TAKEN[p]    R       0           exports taken by the engine
0x818+p  EXP_DROPPED[p]  R       0           exports dropped
=======  ==============  ======  ==========  ========================================================

Bits that the table does not name read 0, and writes to them are ignored:
CONTROL bits 7:4 and 31:13, LOSS_MARGIN bits 31:8, ALARM_STATUS bits 31:2,
ALARM_MASK bits 31:1, FIRST_LOSS bits 30:10 and EARLY_STATUS bits 31:4. A
write to a read-only register (ID, FIRST_LOSS and the counters) is
acknowledged and ignored.

Counters are 32 bits and wrap. FIRST_LOSS bits 9:0 are loaded with the
carrier (partition times 256 plus slot) of the result that sets the loss
status from 0. Register and table writes take effect in the ``clk_smp``
domain, and ``cfg_step`` and ``cfg_adapt`` reach the partitions from the
CONTROL register directly. The reset step of 3 lets the taps follow the
channel at the default settings (specification, section 2.4).

From release 1.3 each partition's adaptation can be held alone, for example
to freeze one feed's matrices during a polarization test while the other
three adapt. Partition p's ``cfg_adapt`` is CONTROL bit 8 AND NOT bit 9+p.
Bits 12:9 reset to 0 and read back as written, and bit 8 reads back as
written whatever bits 12:9 hold. A held partition keeps writing back and
exporting its taps unchanged.

5. Resets of one domain
=======================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain. No port accepts a symbol or acknowledges an
access while the logic behind it is in reset. The following table gives what
a reset of one domain alone does.

==============  =============================================================
Reset           Effect
==============  =============================================================
``rst_smp_n``   Partitions, intake, engine, registers, counters and the
                sample side of the bridge return to their reset values. The
                table-cleared bit is set, which raises ``alarm``. The
                first-visit vectors clear, so every carrier restarts from the
                identity matrix, and the tap SRAMs keep their contents
                unread. From edge E3 a sweep of 256 ``clk_smp`` edges writes
                zero to every word of the four carrier-table SRAMs. Symbols
                are taken from edge E3, their exports are dropped until the
                sweep ends, and host accesses wait until then.
``rst_host_n``  The host side of the bridge and the ``alarm`` synchronizer
                reset. ``host_ack`` and ``alarm`` are 0 while it is low.
                ``alarm`` follows its level again from the fourth
                ``clk_host`` edge after release at the earliest, once the
                reset synchronizer and the alarm synchronizer have each
                passed two edges. The sample domain, the carrier table and
                the table-cleared bit are unaffected.
==============  =============================================================

After ``rst_host_n`` the bridge keeps its request level low for 16
``clk_host`` cycles, which is longer than the slowest granted access and both
synchronizers, and then until the returned acknowledge is low. Only then does
it accept a request. The bridge's address, write-data and read-data registers
have no reset, so a request that reached the sample side completes with the
values captured before a reset of either domain.

6. Requests that meet
=====================

The tables below give the outcome wherever two requests can meet on one
address or resource, with one report engine lane as built. Section 7 gives
what changes with two. Each outcome follows from the RTL. The last column
names the testbench run that exercises the case: a partition case of
``tests/cases`` or a top run by its ``+test`` name. Edges E1 to E3 are those
of the specification, section 5, and t is the edge of a take.

6.1 Carrier table
-----------------

Each partition's carrier table is one single-port SRAM, which grants one
access an edge: the sweep, then an engine write, then a take (engine read),
then the host.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Requests
     - Outcome
     - Exercised by
   * - Engine result write and a take on one SRAM
     - They never meet. Partition p is taken only when the turn is p, so the
       takes of one SRAM are 3, 4 or 7 edges apart, and the result of the
       take at t is written at t + 10, which never falls on a take of that
       SRAM.
     - Every top run with traffic. ``workload`` and ``collide`` compare every
       counter and table word with the model.
   * - Engine access and a host table access on one SRAM at one edge
     - The engine access is made and the host access waits. An SRAM is busy
       on at most two edges in a row, so the host access is granted within
       three edges.
     - ``meet`` (host accesses while the same SRAM is taken every 2 and 4
       cycles). No run measures the wait.
   * - Host reference write and a take of the same carrier
     - A take at a later edge than the host write reads the new reference.
       At one edge the take reads first and uses the old reference, and the
       host write follows. The result written at t + 10 carries the loss flag
       computed with the reference read at t. The new reference persists,
       because the result write masks bits 47:32.
     - ``meet`` (carrier 333 taken every 4 cycles during 24 reference
       writes, its flag checked wherever two successive references agree).
       The edge at which they meet is not singled out.
   * - Host reference write and engine result write of the same word
     - They are never made at one edge. Each writes its own half under the
       bit mask, so both persist.
     - ``regs`` (result read after a reference write), ``meet``
   * - Host result read and engine result write of the same carrier
     - At one edge the engine write is made first and the host reads the new
       result. A read always returns one whole result, because a result is
       written in one access.
     - ``meet`` (carrier 662 read 48 times while rewritten every 2 cycles,
       each read's flag checked against its own level)
   * - Host table read and a take on one SRAM at consecutive edges
     - Both words land in the capture register beside the SRAM. Each reader
       takes its word one edge after it was captured, at the edge at which
       the next read can overwrite it, so neither sees the other's word.
     - ``meet``
   * - Two takes of the same carrier
     - Each reads the reference at its own take, and the results are written
       in take order, so the later take's result remains.
     - ``collide`` (carrier 7 on stream 1 back to back, table words compared
       with the model)
   * - Sweep and any access
     - The sweep writes zero to both halves of word a of every SRAM at edge
       E3 + a. No take is made, and host accesses to the registers as well as
       the table wait until E3 + 256.
     - ``reset_smp`` (a write raised at the release), ``cleared`` (a
       register read raised inside the sweep)

6.2 Intake and settings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Requests
     - Outcome
     - Exercised by
   * - Export arriving while ``H_p`` holds one not yet taken
     - The held export is overwritten and counted as dropped (latest wins).
       An export that arrives at the edge at which ``H_p`` is taken is kept,
       and nothing is dropped.
     - ``collide`` (counters and table words compared with the model),
       ``workload`` (take rates checked during full-rate traffic)
   * - Export arriving during the sweep
     - It is counted in EXP_ARRIVED and EXP_DROPPED and leaves no result.
     - ``reset_smp`` (the symbol of E3)
   * - LOSS_MARGIN write and a take
     - The margin is sampled at the take, with the reference. A write at an
       earlier edge applies to the take. The order is free for the host.
     - None at one edge. ``alarm`` changes the margin between settled
       symbols.
   * - CONTROL write and symbols in flight
     - Each symbol captures ``cfg_step`` and ``cfg_adapt`` with its samples
       at the partition's input register and keeps them for its whole pass,
       so a write applies to the symbols captured after it. The order is
       free for the host.
     - ``steps`` (partition, ``cfg_adapt`` changed symbol by symbol). None at
       the top.

6.3 Tap SRAMs
-------------

Each tap SRAM has a read port (A) and a write port (B). The distance d is
counted in input edges between two symbols of one carrier.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Requests
     - Outcome
     - Exercised by
   * - Read and write-back of one carrier at one edge (d = 8)
     - The read is not issued and the write data is forwarded.
       ``sym_early`` is raised with the later export.
     - ``early`` (a chain at distance 8), ``regs`` (EARLY_STATUS)
   * - Carrier returning at d = 1 to 7
     - The later symbol reads the state before the earlier symbol's
       write-back, ``sym_early`` is raised, and the later write-back wins.
     - ``early``, ``regs`` (distance 1)
   * - Read and write-back of different carriers at one edge
     - The two ports work independently.
     - ``workload`` (partition)
   * - First visit after reset, whatever the SRAM holds
     - The first-visit bit, sampled with the read, replaces the word by the
       identity matrix until the carrier has been written back.
     - ``reset``, ``early`` (first visits at d = 1 to 8)

6.4 Registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Requests
     - Outcome
     - Exercised by
   * - Write of 1 to ALARM_STATUS bit 0 and a new loss at one edge
     - The set wins and the bit stays 1. FIRST_LOSS keeps the carrier of the
       loss that the write meant to clear.
     - None. ``alarm`` clears and sets the bit at separate times.
   * - Write of 1 to an EARLY_STATUS bit and a new return at one edge
     - The set wins.
     - None. ``regs`` clears the bits at separate times.
   * - Host read of a register at an edge where it changes
     - The read returns the value before that edge. A counter is read whole
       at one edge.
     - ``workload`` (counters read during traffic)
   * - ALARM_MASK write and ``alarm``
     - ``alarm`` follows one ``clk_smp`` edge after the write, through the
       two-flop synchronizer.
     - ``regs``, ``alarm``

6.5 Resets and accesses
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Requests
     - Outcome
     - Exercised by
   * - ``rst_smp_n`` during a host access
     - An access whose acknowledge has not reached the host side is made
       again after the sweep, and ``host_ack`` rises only then. A read
       returns the content either before the reset or after the sweep. A
       write is made either before the reset, and is then cleared by the
       sweep or the register reset, or after the sweep.
     - ``reset_smp`` (table and register reads and writes cut at five
       offsets)
   * - Write of 1 to ALARM_STATUS or EARLY_STATUS around ``rst_smp_n``
     - The write is stale, and clears no bit, when it was not
       acknowledged before the reset and its ``host_req`` rose before
       ``rst_smp_n`` rose, or less than 229 ns minus one ``clk_host``
       period after ``rst_smp_n`` rose (within 10 ``clk_host`` cycles at
       50 MHz, 3 at 18 MHz). A write raised more than 240 ns after
       ``rst_smp_n`` rose (more than 12 cycles at 50 MHz, 5 or more at
       18 MHz) clears its bits, and one raised between the two bounds may
       do either. A request raised, or kept high, while the bridge waits
       after ``rst_host_n`` (section 5) counts as raised when the wait ends.
       A stale write is acknowledged after the sweep. The table-cleared bit
       that the reset set, and an EARLY_STATUS bit set during the sweep,
       stay 1, and ``alarm`` stays high, until a later write of 1. Other
       registers and the table take a stale write as above.
     - ``reset_smp`` followed by ``w1c``, with ``clk_host`` at 50 MHz
   * - ``rst_smp_n`` during stream traffic
     - Symbols in flight are lost with no export, and the engine's results
       in flight are not written. The first symbol taken is that of E3.
     - ``reset`` (partition, resets of 1, 3 and 5 cycles with symbols
       during them), ``reset_smp`` (symbols at E1, E2 and E3)
   * - ``rst_smp_n`` released close to a ``clk_smp`` edge
     - The top and the four partitions each have their own synchronizer, so
       a partition can leave reset one edge before or after the top. That
       moves its first symbol taken by one edge, and the export of that
       symbol falls in the sweep and is dropped.
     - None. The benches release the reset half a period from the edge.
   * - ``rst_host_n`` during a host access
     - The host side drops its request and ignores ``host_req``. The sample
       side completes an access that it has granted, and discards one that it
       has not once the request level has fallen. A read completed before
       the reset returns its own data.
     - ``reset_host`` (reads and writes cut at six offsets)
   * - ``host_req`` kept high across ``rst_host_n``
     - After the wait the bridge takes it as a new request and makes the
       access, so a write that the sample side granted before the reset is
       made twice. That is harmless except for a write of 1 to a W1C bit,
       which also clears a bit set between the two writes.
     - None. The bench drops ``host_req`` at the reset.
   * - Access raised in the first cycle after a reset ends
     - After ``rst_smp_n`` it waits for the sweep and completes with its own
       data. After ``rst_host_n`` the bridge takes it once the wait is over,
       and it completes with its own data.
     - ``reset_smp``, ``reset_host`` (new access 0 and 15 to 21 cycles after
       release)
   * - ``rst_host_n`` alone and the sample domain
     - The sample domain, the carrier table and the table-cleared bit are
       unaffected.
     - ``reset_host``, ``cleared``

The bounds of the stale window hold for ``clk_smp`` at 135 MHz and
``clk_host`` from 18 MHz to 50 MHz. The bridge accepts a request only when
the returned acknowledge of the one before is low, so a request raised just
before ``rst_smp_n`` falls can reach the request level up to four
``clk_host`` edges after the reset falls: two for the acknowledge
synchronizer, one for a metastable first stage and one to raise the level.
The sample side marks every access as stale at the reset and first checks
the request level at edge E34, which shows the level at edge E32, at least
31 ``clk_smp`` periods (229.6 ns) after the reset fell. A request level seen
high then keeps the mark until it is seen low. Four ``clk_host`` periods
fit in that time down to 18 MHz, which sets the lowest ``clk_host``.

Edge E32 comes 229.6 to 237.0 ns after ``rst_smp_n`` rises. After the
release, the bridge raises the request level at the first ``clk_host`` edge
after ``host_req`` rises, so a write raised less than 229 ns minus one
``clk_host`` period after the release reaches the level before E32, and one
raised more than 240 ns after the release reaches it after E32. While the
bridge waits after ``rst_host_n`` it keeps the level low, and a request
raised or kept high meanwhile reaches the level at the end of the wait, as
if raised then.

7. Two report engine lanes
==========================

With ``LANES`` = 2, lane 0 serves partitions 0 and 1 and lane 1 partitions 2
and 3, and each SRAM grants the sweep, then an engine write, then the host,
then a take. The following table gives the outcomes that differ from
section 6. Every top testbench run is repeated on a copy of the top with
``LANES`` = 2 against the reference model's two-lane results
(``tb/bench_runs.py lanes``, in CI).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A take and an engine write of its own lane on one SRAM
     - The take's read is not made, and its export is consumed and counted
       as dropped.
   * - A take and a waiting host table access on one SRAM
     - The host access is made first, and the take's export is dropped and
       counted.
   * - Engine writes of both lanes
     - They never meet, because each lane writes only the SRAMs of its own
       two partitions.
   * - New losses from both lanes at one edge
     - FIRST_LOSS takes the carrier of lane 0.
