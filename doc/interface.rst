Laredo-GCB interface
====================

This is what is seen at the ports and registers of ``laredo_gcb``. The
function behind it (bins, candidate windows, codes, weights and records) is
in the specification (Laredo-GCB specification).

Ports
-----

=============  ===  ====  ============  ==========================================
port           dir  bits  clock         meaning
=============  ===  ====  ============  ==========================================
``clk``        in   1                   core clock, 0.9596 ns
``rst_n``      in   1     async         core reset, low
``hit_valid``  in   1     ``clk``       a hit is offered
``hit_ready``  out  1     ``clk``       the block takes it
``hit_last``   in   1     ``clk``       last hit of the event
``hit_data``   in   152   ``clk``       16 features, ``x``, ``y``, ``z``
``res_valid``  out  1     ``clk``       a result beat is offered
``res_ready``  in   1     ``clk``       the receiver takes it
``res_last``   out  1     ``clk``       second beat of the event's last node
``res_data``   out  192   ``clk``       half a node record
``reg_clk``    in   1                   register port clock, 20 ns
``reg_rst_n``  in   1     async         register port reset, low
``reg_req``    in   1     ``reg_clk``   request, four-phase
``reg_ack``    out  1     ``reg_clk``   acknowledge
``reg_write``  in   1     ``reg_clk``   1 write, 0 read
``reg_addr``   in   8     ``reg_clk``   register index
``reg_wdata``  in   32    ``reg_clk``   write data
``reg_rdata``  out  32    ``reg_clk``   read data, valid while ``reg_ack`` is high
``scan_clk``   in   1                   scan shift clock, 10 ns
``scan_en``    in   1     ``scan_clk``  shift enable
``test_mode``  in   1     static        selects ``scan_clk`` and holds resets off
``scan_in``    in   64    ``scan_clk``  chain inputs
``scan_out``   out  64    ``scan_clk``  chain outputs
=============  ===  ====  ============  ==========================================

Every input but ``res_ready`` goes to a register before any logic, and every
output comes from a register.

Streams
~~~~~~~

Both streams transfer a word in a cycle in which valid and ready are both
high. The sender must not make valid depend on ready, and must hold valid and
the data stable until the transfer. The block keeps these rules on
``res_valid``. It takes hits whenever ``hit_ready`` is high, and
``hit_ready`` may fall at any time, including while ``hit_valid`` is high.

``res_ready`` may be held low for any time. The block then keeps its results
and stops taking hits once its buffers are full. No result is lost or
repeated.

Event boundaries
~~~~~~~~~~~~~~~~

An event ends with a hit that carries ``hit_last`` or with its 256th hit.
``hit_last`` on a 256th hit changes nothing. Results leave in event order,
two beats a node in node order, with ``res_last`` on the event's last beat.

Registers
---------

``reg_addr`` selects a 32-bit register. A read of an index not listed returns
0, and a write to it has no effect. Fields not listed read 0.

=====  =================  ======  ====================================================
index  name               access  fields
=====  =================  ======  ====================================================
0x00   ``CONTROL``        RW      bit 0 ``COMMIT``, bit 1 ``MBIST_START``,
                                  bit 2 ``PERF_CLEAR``
0x01   ``STATUS``         RO      bit 0 ``MBIST_DONE``, bit 1 ``MBIST_PASS``,
                                  bit 2 ``MBIST_BUSY``, bits 13:8 ``MBIST_FAIL``
0x02   ``MBIST_GROUPS``   RW      bits 4:0, one per test group, reset 0x1F
0x03   ``EVENT_COUNT``    RO      events sent, counted at ``res_last``
0x04   ``WEIGHT0``        RW      weights 0 to 3, weight ``4*j+i`` in bits
0x05   ``WEIGHT1``        RW      ``8*i+7 : 8*i`` of ``WEIGHTj``, reset 0
0x06   ``WEIGHT2``        RW
0x07   ``WEIGHT3``        RW
0x08   ``MBIST_FAIL_LO``  RO      fail flags of macros 0 to 31
0x09   ``MBIST_FAIL_HI``  RO      bits 11:0, fail flags of macros 32 to 43
0x0A   ``MBIST_CYCLES``   RO      bits 15:0, length of the last test in ``clk`` cycles
0x10   ``MBIST_SIG0``     RO      signature of group 0 (finder)
0x11   ``MBIST_SIG1``     RO      signature of group 1 (``u_tile0``)
0x12   ``MBIST_SIG2``     RO      group 2
0x13   ``MBIST_SIG3``     RO      group 3
0x14   ``MBIST_SIG4``     RO      group 4
0x18   ``PERF_EDGES0``    RO      edges sent by tile 0 since the last clear
0x19   ``PERF_EDGES1``    RO      tile 1
0x1A   ``PERF_EDGES2``    RO      tile 2
0x1B   ``PERF_EDGES3``    RO      tile 3
0x1C   ``PERF_BUSY0``     RO      busy cycles of tile 0 since the last clear
0x1D   ``PERF_BUSY1``     RO      tile 1
0x1E   ``PERF_BUSY2``     RO      tile 2
0x1F   ``PERF_BUSY3``     RO      tile 3
0x20   ``PERF_LATENCY``   RO      tile ``t``'s last latency in bits ``8*t+4 : 8*t``
=====  =================  ======  ====================================================

The ``PERF_`` counters and ``EVENT_COUNT`` are 32 bits and wrap. The core reset clears every register
except as the specification states under Resets.

Control bits
~~~~~~~~~~~~

``COMMIT``
  Writing 1 asks for the shadow weights to take effect. The bit reads 1 until
  the tiles have taken the table, then 0. Writing 0 has no effect. An event
  uses the new table exactly when its first hit is accepted at ``hit_data``
  after the bit was set. The core sets the bit before it acknowledges the
  write, so an event whose first hit is accepted after ``reg_ack`` of that
  write rose uses the new table. Shadow weights written while ``COMMIT``
  reads 1 may or may not be in the table being taken: write the weights, then
  set ``COMMIT``, then wait for it to read 0 before writing the next table.
  After a core reset or a memory test the tiles' table is 0 until the next
  commit.

``MBIST_START``
  Writing 1 asks for a memory test. It reads 1 until the test has begun. A
  start written while ``STATUS.MBIST_BUSY`` is 1 has no effect.

``PERF_CLEAR``
  Writing 1 clears the ``PERF_`` registers in the same cycle. Reads 0.

A write to ``CONTROL`` writes all three bits at once: a bit written 0 leaves
its request as it was.

Status
~~~~~~

``MBIST_BUSY`` is 1 from a start until the test's end. ``MBIST_DONE`` is set
at the end and cleared by the next start. ``MBIST_PASS``, ``MBIST_FAIL``
(lowest failing macro index, 63 when none), ``MBIST_FAIL_LO``,
``MBIST_FAIL_HI``, ``MBIST_CYCLES`` and ``MBIST_SIG0`` to ``MBIST_SIG4`` are
valid while ``MBIST_DONE`` is 1, and a group not in the test reads 0 in its
signature and fail flags. The group map and the signature are in the
specification (Memory test).

Where requests meet
-------------------

=========================================  =============================================
case                                       outcome
=========================================  =============================================
``WEIGHTj`` written while ``COMMIT`` is 1  the order is free: the table being taken
                                           holds the old or the new value of each weight
``COMMIT`` and ``MBIST_START`` in one      both are taken, the commit before the test,
write                                      so the table is 0 after it until the next
                                           commit
``COMMIT`` written while ``MBIST_BUSY``    the table after the test is the new one or 0.
is 1                                       Write ``COMMIT`` again once ``MBIST_DONE``
                                           is 1
``MBIST_GROUPS`` written while             the test runs the groups set when
``MBIST_BUSY`` is 1                        ``MBIST_START`` was written
``MBIST_START`` while a test runs          ignored
``PERF_CLEAR`` in the cycle of an edge     cleared: that edge is not counted
``EVENT_COUNT`` read in the cycle of a     the read returns the old value
``res_last``
register request during a core reset       taken after the reset ends
core reset after the acknowledge           the request completes with the value read
                                           and is not executed again
register port reset during a request       a write that the core had taken stands,
                                           the acknowledge is discarded
two tiles request one bank in a cycle      the crossbar grants one, the other
                                           waits in its queue, results are unchanged
two edges of one node in flight            both are accumulated exactly once, in any
                                           order, with the same result
=========================================  =============================================
