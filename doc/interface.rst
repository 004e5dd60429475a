Cornsilk-RTU interface
======================

The ``rtu`` block has three AXI4-Stream ports on the core clock ``clk`` and one
AXI4-Lite port on ``lite_clk``. This document states what is seen at those ports
and in the CSR registers, with enough detail to verify the block from outside.
The internal structure is in ``plan.rst``.

Ports
-----

=================  ====  =====  ========  ==================================================
Port               Dir   Width  Clock     Function
=================  ====  =====  ========  ==================================================
clk                in    1      .         Core clock, 889 ps
rst_n              in    1      clk       Core reset, active low, synchronous
lite_clk           in    1      .         CSR clock, ``clk`` divided by two outside the block
lite_rst_n         in    1      lite_clk  CSR reset, active low, synchronous
edge_tvalid        in    1      clk       Edge stream, AXI4-Stream slave
edge_tready        out   1      clk
edge_tdata         in    32     clk       Bits 7:0 destination, 15:8 source, 19:16 type, 31:20 ignored
edge_tlast         in    1      clk       Last edge of a shard
load_tvalid        in    1      clk       Load stream, AXI4-Stream slave
load_tready        out   1      clk
load_tdata         in    128    clk       One memory word
load_tdest         in    1      clk       0 feature memory, 1 weight memory
load_tuser         in    8      clk       Word address
load_tlast         in    1      clk       Last beat of a load packet
acc_tvalid         out   1      clk       Accumulator stream, AXI4-Stream master
acc_tready         in    1      clk
acc_tdata          out   128    clk       Four INT32 results
acc_tlast          out   1      clk       Last beat of a drain
csr_awvalid        in    1      lite_clk  AXI4-Lite write address
csr_awready        out   1      lite_clk
csr_awaddr         in    8      lite_clk  Byte address, bits 1:0 ignored
csr_wvalid         in    1      lite_clk  AXI4-Lite write data
csr_wready         out   1      lite_clk
csr_wdata          in    32     lite_clk
csr_wstrb          in    4      lite_clk
csr_bvalid         out   1      lite_clk  AXI4-Lite write response
csr_bready         in    1      lite_clk
csr_bresp          out   2      lite_clk  OKAY (0) or SLVERR (2)
csr_arvalid        in    1      lite_clk  AXI4-Lite read address
csr_arready        out   1      lite_clk
csr_araddr         in    8      lite_clk  Byte address, bits 1:0 ignored
csr_rvalid         out   1      lite_clk  AXI4-Lite read data
csr_rready         in    1      lite_clk
csr_rdata          out   32     lite_clk
csr_rresp          out   2      lite_clk  OKAY (0) or SLVERR (2)
scan_en            in    1      both      Scan shift enable, low in functional mode
scan_in            in    16     both      Scan chain inputs
scan_out           out   16     both      Scan chain outputs
=================  ====  =====  ========  ==================================================

Every output is driven by a flop. ``lite_clk`` rises together with every other
rising edge of ``clk``. Both clocks must run whenever either reset is released.

Port timing assumed for integration:

==================  ===========  ============  ==========================
Interface           Input delay  Output delay  Driver and load
==================  ===========  ============  ==========================
``edge_*``          360 ps       360 ps        BUFx2 driver, 4 fF load
``load_*``          360 ps       360 ps        BUFx2 driver, 4 fF load
``acc_*``           440 ps       440 ps        BUFx2 driver, 10 fF load
``csr_*``           800 ps       800 ps        BUFx2 driver, 4 fF load
==================  ===========  ============  ==========================

The delays count from the mean clock arrival at the block's registers.

Computation
-----------

A shard is a set of up to 512 edges. Each edge has a type ``t`` (0 to 15), a
source ``s`` and a destination ``d`` (0 to 255). The feature memory holds the
vector ``x[s][i]``, ``i`` = 0 to 15, of each source, as signed INT8 in byte ``i``
of word ``s`` (bits ``8i+7:8i``). The weight memory holds the matrix ``W[t]``
of each type, row ``i`` in word ``16t+i``, element ``W[t][i][k]`` in byte ``k``.

For every edge that the shard keeps (see `Shard sizes`_), the block adds the
product of the source vector and the type's matrix into the destination's
sixteen sums:

.. code-block:: text

   acc[d][k] = acc[d][k] + sum over i of x[s][i] * W[t][i][k]     k = 0 .. 15

Products are exact, and the sums wrap around at 32 bits in two's complement.
No rounding or saturation takes place. Edges of one shard are summed in any
order, and the result does not depend on that order. Two edges to the same
destination, in flight together, both reach the sum.

Every sum starts the shard at zero. The drain of a shard sends and clears
``acc[d][k]`` for ``d`` from 0 to DESTS-1, so the next shard starts from zero
again.

Edge stream
-----------

The edge stream carries one edge per beat. A shard ends at the first beat that
has ``edge_tlast`` high or that is the EDGES-th beat of the shard, whichever
comes first. A shard whose count is reached before TLAST sets
``STATUS.TLAST_MISSING``, and the next beat starts a new shard. A TLAST before
the count sets ``STATUS.TLAST_EARLY``. In both cases the shard ends at that beat
and is computed with the edges received.

``edge_tready`` rules:

* It is low while the core is in reset or clearing, and until ENABLE has been
  written after the last reset of either domain.
* It is low from the cycle after a shard's last beat until that shard's
  compute has ended. The first edge of the next shard is therefore accepted
  at the earliest in the cycle after the compute has ended.
* Otherwise it is high, so a shard arrives at one edge per cycle.

Shard sizes
-----------

The sizes EDGES, SOURCES and DESTS are sampled from the CSR registers at the
clock edge that accepts the shard's first beat. A CSR register is written at
the ``lite_clk`` edge that follows the edge accepting the later of its address
and data beats. A write at or after the edge that accepts the first beat is not
seen by this shard, and takes effect at the next one.

An edge with a source of SOURCES or more, or a destination of DESTS or more,
is dropped. It still counts as a beat of the shard, but it is not computed.
It sets ``STATUS.EDGE_DROPPED`` and increments DROP_COUNT.

Load stream
-----------

A load packet is a sequence of beats ended by ``load_tlast``. Each beat writes
``load_tdata`` to word ``load_tuser`` of the feature memory (``load_tdest`` = 0)
or of the weight memory (``load_tdest`` = 1). Beats may come in any order and
number. A later beat to the same word overwrites an earlier one, and the
compute reads the last value written.

A load packet belongs to the next shard to be computed, and the load port
accepts exactly one packet for each shard. The port is open (``load_tready``
high) while all of the following hold:

* the core is enabled, and out of reset and clearing;
* the compute of the previous shard has ended, or no shard has been
  received since the last core reset;
* no packet has yet been accepted for the next shard;
* the next shard's last edge beat has not yet been accepted.

A packet that has started continues until its TLAST even if one of the first,
third or fourth conditions ends in the meantime (a CSR reset, or the shard's
last edge beat). It can only be ended by a core reset. A shard whose packet
has started waits for the packet's TLAST before its compute begins. A shard
whose last edge beat is accepted before any beat of a packet has no packet,
and it computes with the memory contents as they are. A first packet beat
accepted in the same cycle as the last edge beat belongs to that shard.

``load_tready`` stays high for every beat of a packet. It falls in the cycle
after a packet's last beat, and in the cycle after the shard's last edge beat
when no packet beat has been accepted.
It rises again in the cycle after the compute ends.

Feature and weight memories are not cleared by a reset. A word that has never
been written gives an unspecified result in every sum that reads it.

Accumulator stream
------------------

When a shard's compute ends, the block drains DESTS destinations, taken from
that shard's own sizes. Destination ``d`` is sent as four beats, ``4d`` to
``4d+3``, so the drain has ``4 * DESTS`` beats in ascending order. Beat
``4d+q`` carries ``acc[d][4q+j]`` in bits ``32j+31:32j``, ``j`` = 0 to 3.
``acc_tlast`` is high on the last beat of the drain, and on no other.
``acc_tvalid`` first rises at the third ``clk`` edge after the compute ends.

The drain keeps to AXI4-Stream. ``acc_tvalid`` stays high until the beat is
accepted, and ``acc_tdata`` and ``acc_tlast`` do not change meanwhile. With
``acc_tready`` held high, one beat is sent each cycle. ``acc_tready`` acts in
the cycle in which it is sampled.

The next shard's compute waits until the drain has sent its last beat, so the
drain can be slowed by ``acc_tready`` without losing data.

Shard timing
------------

The shard figure counts the cycles from the clock edge that accepts a shard's
first edge beat to the edge that writes its last accumulator sum. The compute
ends at the clock edge after the one that writes the shard's last sum. For a
shard with no kept edge, the figure counts to the edge before its compute
ends. It is taken for shards of 512 edges of 16 types with uniformly random
types and destinations, sent back to back with a load packet each and
``acc_tready`` high. With four columns it must not exceed 4,000 cycles. Every
bucket streams once per slice of its matrix, so with two columns the passes
double and the 2,048 compute cycles of that budget double with them, which
gives a limit of 6,048 cycles. The block is built with two columns (see
``plan.rst``). The SHARD_CYCLES register gives the figure of the last shard
computed.

Shards overlap as follows. Shard n+1 can be received while shard n drains.
Shard n+1's compute waits for its own sort, for its packet's TLAST and for the
end of shard n's drain.

CSR registers
-------------

Addresses are byte addresses on ``csr_awaddr`` and ``csr_araddr``. Every
register is 32 bits. Fields not listed read as zero and ignore writes.

=======  ============  ====  ==========  ==================================================
Offset   Name          Type  Reset       Contents
=======  ============  ====  ==========  ==================================================
0x00     ID            RO    0x52540002  Bits 31:16 0x5254, bits 15:8 version 0, bits 7:0 COLUMNS
0x04     CONTROL       WO    .           Bit 0 ENABLE, bit 1 CLEAR. Reads as zero
0x08     STATUS        RO    .           See below
0x0C     EDGES         RW    512         Bits 9:0, edges per shard. 0 and values over 512 mean 512
0x10     SOURCES       RW    256         Bits 8:0, sources. 0 and values over 256 mean 256
0x14     DESTS         RW    256         Bits 8:0, destinations. 0 and values over 256 mean 256
0x18     EDGE_COUNT    RO    0           Edge beats accepted
0x1C     DROP_COUNT    RO    0           Edges dropped for an index out of range
0x20     SHARD_COUNT   RO    0           Drains completed (last beat accepted)
0x24     BEAT_COUNT    RO    0           Accumulator beats accepted
0x28     STALL_COUNT   RO    0           ``clk`` cycles in which the pipeline stall is high.
                                         It is high in the cycle after a bank write queue
                                         could overflow, after the edge queue runs dry in
                                         mid-pass, or after a drain with words still to read
                                         holds four beats in its output path, which
                                         ``acc_tready`` low causes. Drain cycles of that last
                                         kind count too, although no compute runs during a
                                         drain
0x2C     SHARD_CYCLES  RO    0           Shard figure of the last shard computed
=======  ============  ====  ==========  ==================================================

STATUS bits:

====  ==============  ======  ====================================================================
Bit   Name            Kind    Meaning
====  ==============  ======  ====================================================================
0     ENABLED         level   An ENABLE has taken effect since the last reset of either domain
1     CLEARING        level   The core is in reset or clearing its accumulators
2     INGEST          level   A shard's edges are being received
3     COMPUTE         level   A shard is being sorted, waits for its compute, or is being computed
4     DRAIN           level   A drain is in progress
5     LOAD_OPEN       level   ``load_tready`` is high
8     TLAST_EARLY     sticky  A shard ended on TLAST before EDGES beats
9     TLAST_MISSING   sticky  A shard reached EDGES beats without TLAST
10    EDGE_DROPPED    sticky  An edge was dropped for an index out of range
11    SHARD_DONE      sticky  A drain completed
====  ==============  ======  ====================================================================

The counters count on ``clk`` and wrap at 32 bits. Sticky bits and counters are
kept in the ``clk`` domain, so no one-cycle event is missed. They are cleared
by a core reset and by CLEAR, and not by a CSR reset.

Writing 1 to CONTROL.ENABLE enables both stream ports. Writing it while they
are enabled has no further effect. Writing 1 to CONTROL.CLEAR clears the
counters, SHARD_CYCLES and the sticky bits. Each command acts exactly once for each write, and
only when byte 0 of ``csr_wstrb`` is set. A CONTROL write while STATUS.CLEARING
is set is answered with SLVERR and has no effect, so ENABLE must be written
after CLEARING has fallen. A command has acted by the first edge at which its
write response can be accepted.

AXI4-Lite rules
---------------

* The write address and write data channels are independent. The register is
  written once both have been accepted, and a response follows. One write is
  in flight at a time, so ``csr_awready`` and ``csr_wready`` stay low from the
  acceptance of their beat until the response has been accepted.
* One read is in flight at a time. ``csr_arready`` stays low from the
  acceptance of an address until its data has been accepted.
* ``csr_wstrb`` selects the bytes written in RW registers.
* A read of an unmapped address returns zero with SLVERR. A write to an
  unmapped or RO address is ignored and answered with SLVERR.
* A read and a write to the same register in flight together may be ordered
  either way. The read returns the old or the new value.
* RO registers are sampled from the ``clk`` domain at the ``lite_clk`` edge that
  captures the read data.

Resets
------

Both resets are active low and synchronous. A reset ends at the first edge of
its own clock that samples it high. Each is registered once on entry,
and a port's ready and valid outputs also fall at the first edge of their own
clock that samples the reset low. No port accepts a transfer while the logic
behind it is in reset.

Core reset alone (``rst_n`` low, ``lite_rst_n`` high):

* ``edge_tready``, ``load_tready`` and ``acc_tvalid`` fall at the first ``clk``
  edge that samples ``rst_n`` low.
* Any shard in flight, edge beats not yet computed and any load packet are
  abandoned. A drain in progress stops without TLAST, and the beat that was
  offered is withdrawn.
* After ``rst_n`` is sampled high, the core clears all accumulator words, which
  takes 256 cycles. STATUS.CLEARING is high from the reset until the clearing
  ends. Counters, SHARD_CYCLES and sticky bits are zero after it.
* Memory words written by a packet cut off by the reset keep the values
  written. Words that the packet did not reach keep their old values. A load
  beat accepted at the edge that samples ``rst_n`` low is written.
* The edge and load ports stay closed after the clearing until ENABLE is
  written again, so the host can flush its side first. The rest of an abandoned
  shard or packet must not be sent again as it was: after ENABLE, the next edge
  beat starts a new shard and the next load beat starts a new packet.
* The CSR registers keep their values, and the CSR port keeps working. A
  CONTROL write while STATUS.CLEARING is set is answered with SLVERR.
* An access offered in the first cycle after the reset ends sees closed stream
  ports and a working CSR port.

CSR reset alone (``lite_rst_n`` low, ``rst_n`` high):

* ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
  ``csr_rvalid`` fall at the first ``lite_clk`` edge that samples ``lite_rst_n``
  low. A transfer in flight is abandoned without a response.
* EDGES, SOURCES and DESTS return to their reset values.
* The core finishes a shard whose first edge beat has been accepted, and a
  packet whose first beat has been accepted, with the sizes that it sampled.
  It starts no new shard or packet, and its ports stay closed after the current
  ones until ENABLE is written again. The CSR reset reaches the core through
  its register, so a first beat accepted at the ``clk`` edge right after the
  ``lite_clk`` edge that samples ``lite_rst_n`` low still starts a shard or
  packet, with the sizes from before the reset.
* The reset is not taken as a command. Counters and sticky bits keep their
  values.
* In the first ``lite_clk`` cycle after the reset ends, ``csr_awready``,
  ``csr_wready`` and ``csr_arready`` are high, and an access offered then is
  accepted at the next edge.

Both resets together act as a core reset and a CSR reset.

Scan
----

In scan shift mode ``scan_en`` is high, both clocks run at 200 MHz in phase,
and every clock gate is open. There are 16 chains from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes ``clk`` and ``lite_clk`` flops. The SRAMs are
disabled while ``scan_en`` is high. In functional mode ``scan_en`` must be low
and ``scan_out`` has no meaning.
