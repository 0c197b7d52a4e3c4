.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and their behaviour
.. ---------------------------------------------------------------------------

=================================
acanthus-tlp interface
=================================

1. Ports
========

All ports are on ``clk`` except ``mon_clk`` and ``mon_rst_n``. Every data and
valid input goes straight into a register and every output comes straight from
one, apart from the two ready inputs (Section 2.1) and the forcing of outputs
in reset (Section 5). Valid/ready ports transfer in a cycle in which both are
high. Before its transfer a sender may lower valid or change the data.

.. table:: West edge, data link input

   ===============  =====  =====  ===========================================================
   Port             Width  Dir    Function
   ===============  =====  =====  ===========================================================
   clk              1      in     core clock, 1.1 GHz (0.909 ns)
   rst_n            1      in     core reset, active low, asynchronous assertion
   dl_valid         1      in     beat valid
   dl_ready         1      out    block accepts a beat
   dl_data          512    in     sixteen DWs, DW *i* at bits 32 *i* + 31 to 32 *i*
   dl_dw_valid      16     in     valid bit of each DW, contiguous from DW 0
   ===============  =====  =====  ===========================================================

.. table:: East edge, host interface

   ================  =====  =====  ==========================================================
   Port              Width  Dir    Function
   ================  =====  =====  ==========================================================
   host_hdr_valid    4      out    output lane *j* holds a header, contiguous from lane 0
   host_hdr_ready    1      in     host takes every valid header on the lanes
   host_hdr_data     768    out    lane *j* at bits 192 *j* + 191 to 192 *j*, oldest in lane 0
   host_rd_req       1      in     data buffer row read request
   host_rd_ready     1      out    block accepts a row read
   host_rd_row       7      in     row to read
   host_rd_valid     1      out    row data valid, three cycles after the request
   host_rd_data      512    out    row data, DW *i* of the row at bits 32 *i* + 31 to 32 *i*
   host_free_valid   1      in     return of buffer space
   host_free_ready   1      out    block accepts a return
   host_free_dw      12     in     DWs returned, in stream order
   host_data_wr_ptr  12     out    committed write pointer in DWs, bit 11 toggles on wrap
   ================  =====  =====  ==========================================================

.. table:: North edge, configuration streams

   ==============  =====  =====  ============================================================
   Port            Width  Dir    Function
   ==============  =====  =====  ============================================================
   cfg_cmd_valid   1      in     command word valid
   cfg_cmd_ready   1      out    block accepts a command word
   cfg_cmd_data    32     in     command or write data word
   cfg_rsp_valid   1      out    reply word valid
   cfg_rsp_ready   1      in     configuration unit takes the reply word
   cfg_rsp_data    32     out    reply status or read data word
   ==============  =====  =====  ============================================================

.. table:: South edge, monitor clock and test

   ==========  =====  =====  ==================================================================
   Port        Width  Dir    Function
   ==========  =====  =====  ==================================================================
   mon_clk     1      in     monitor clock, 100 MHz, asynchronous to clk
   mon_rst_n   1      in     monitor domain reset, active low, asynchronous assertion
   scan_en     1      in     scan shift enable, static in each mode
   test_mode   1      in     test mode, holds the reset synchronizers released
   scan_in     16     in     scan chain inputs
   scan_out    16     out    scan chain outputs
   ==========  =====  =====  ==================================================================

2. Port behaviour
=================

2.1 Header output
-----------------

The output lanes hold the oldest headers that the host has not taken, in age
order from lane 0, so ``host_hdr_valid`` is always 0000, 0001, 0011, 0111 or
1111. When ``host_hdr_ready`` is high in a cycle, every valid header on the
lanes is taken, and the next cycle shows the headers that follow. When it is
low, the lanes hold their headers and may add newly available ones in the
lanes above the valid ones. ``host_hdr_ready`` and ``cfg_rsp_ready`` are not
registered. They drive the output hold and the store read address directly
within their budgets, because a registered ready would repeat or drop a
transfer.

The last header DW of a TLP is the last of its base header, OHC-A and OHC-C.
Prefixes, OHC-B and OHC-E do not count. When the beat that holds it neither
waited for stage 2 nor took a second cycle there, a header is on the lanes at
most nine cycles after that beat was accepted, with the store empty and the
host ready. The exception is the fifth header of a beat that starts five
TLPs, which follows one cycle later because the east port has four lanes.
Under any traffic a header is on the lanes at most 14 cycles after that beat
while ``host_hdr_ready`` is high in every cycle.

2.2 Data buffer
---------------

The data buffer holds 2048 DWs as 128 rows of sixteen DWs. Payload DWs are
written in stream order at consecutive DW addresses, and a header's
``data_address`` gives the first one. ``host_data_wr_ptr`` counts committed
DWs modulo 4096. A DW at address *a* may be used from the time the pointer
passes it until the host returns it. The host reads a row with
``host_rd_req`` and ``host_rd_row``. The data appears with ``host_rd_valid``
exactly three cycles after the cycle in which the request was taken. A row
read returns the DWs that were in use in that cycle, and other DWs
undefined. The host returns space with ``host_free_valid`` and
``host_free_dw``, in stream order. A return larger than the occupancy
(committed DWs not yet returned) is ignored and counted in
``HOST_ERROR_COUNT``. ``host_free_ready`` and ``host_rd_ready`` are high
whenever the core is out of reset. When the beat neither waited for stage 2
nor took a second cycle there, ``host_data_wr_ptr`` passes a payload DW at
most eight cycles after the cycle in which its beat was accepted.

2.3 Input stalls
----------------

``dl_ready`` is low while the core is in reset, while ``CONTROL`` bit 0 is 0,
while the beat queue lacks room for the beats in flight, and while fewer
header entries or payload DWs are free than those beats may need. The block
reserves eight header entries and sixteen payload DWs for every beat between
the pins and the stores and for three beats more, four while ``dl_ready`` is
high. With no beat in flight the input therefore takes a beat in every cycle
from 32 free entries and 64 free DWs, in every other cycle from 24 and 48,
and none below.

With the host always ready the input stalls only on a beat that starts more
than ``LANES`` TLPs, on a beat that starts more than four while the
three-header queue in front of the banks is full (five lanes), and in the
case of a header completed after an idle gap.

3. Configuration packets
========================

The command stream carries packets of 32-bit words, one word per transfer. A
packet is a command word followed, for a write, by its data words. Every
command gets exactly one reply, in command order, made of a status word and,
for a read, its data words. The engine executes one command at a time in
command order, so a read shows the effect of every earlier command and of no
later one.

.. table:: Command word

   =======  ==========  ========================================================
   Bits     Field       Meaning
   =======  ==========  ========================================================
   31:28    opcode      0x1 read, 0x2 write, other values are invalid
   27:24    count       number of words minus 1 (1 to 16 words)
   23:8     reserved    ignored
   7:0      address     word address of the first register
   =======  ==========  ========================================================

A burst accesses consecutive word addresses from ``address``. A command with an
invalid opcode consumes only its command word.

.. table:: Reply status word

   =======  ==========  ========================================================
   Bits     Field       Meaning
   =======  ==========  ========================================================
   31:28    status      0 done, 1 invalid opcode, 2 address error, 3 write to a
                        read-only register
   27:24    count       count field of the command
   23:8     reserved    0
   7:0      address     address field of the command
   =======  ==========  ========================================================

An address error is reported when any address of the burst is above 0x10.
Reads of such addresses return 0, and writes to them are ignored. Writes to
read-only registers are ignored and reported with status 3, unless the burst
also has an address error. A read reply is the status word followed by
``count`` + 1 data words. A write reply is the status word alone, sent after
the last data word has been taken. An invalid opcode gives the status word
alone. Each read data word is sampled in the cycle in which it is loaded into
the reply register.

4. Registers
============

The registers are 32 bits wide and are listed below. Unused bits read 0 and
ignore writes.

.. table:: Register map

   =======  =================  ====  ===========  ==============================================
   Address  Name               Type  Reset        Content
   =======  =================  ====  ===========  ==============================================
   0x00     ID                 RO    0x41430103   block identifier and version
   0x01     CONTROL            RW    0x00000001   bit 0 receive enable, bit 1 DMWr enable,
                                                  bit 2 byte-enable order check
   0x02     MAX_PAYLOAD        RW    0x00000000   bits 2:0 maximum payload size code
   0x03     PASID_BASE         RW    0x00000000   bits 19:6 PASID base
   0x04     PASID_ENABLE_LOW   RW    0x00000000   PASID enable set, bits 31:0
   0x05     PASID_ENABLE_HIGH  RW    0x00000000   PASID enable set, bits 63:32
   0x06     STREAM_BASE        RW    0x00000000   bits 7:5 stream ID base
   0x07     STREAM_ENABLE      RW    0x00000000   stream enable set
   0x08     MALFORMED_COUNT    RC    0x00000000   bits 15:0 TLPs tagged malformed
   0x09     UNSUPPORTED_COUNT  RC    0x00000000   bits 15:0 TLPs tagged unsupported
   0x0A     LINK_ERROR_COUNT   RC    0x00000000   bits 15:0 beats discarded for their pattern
   0x0B     HOST_ERROR_COUNT   RC    0x00000000   bits 15:0 returns larger than the occupancy
   0x0C     HEADER_OCCUPANCY   RO    0x00000000   bits 8:0 headers written and not taken
   0x0D     DATA_OCCUPANCY     RO    0x00000000   bits 11:0 committed DWs not returned
   0x0E     MONITOR_CONTROL    RW    0x00000000   bits 7:0 trim, bit 8 enable
   0x0F     MONITOR_CODE       RO    0x00000000   bits 11:0 code, bit 31 valid
   0x10     MONITOR_STATUS     RO    0x00000002   bit 0 settings applied, bit 1 settings pending,
                                                  bit 2 monitor domain out of reset, bits 15:8
                                                  codes received modulo 256
   =======  =================  ====  ===========  ==============================================

RC registers are counters that saturate at 0xFFFF and are cleared by a write of
any value. The malformed and unsupported counters count every tagged TLP, up to
``LANES`` in a cycle.

``ID`` bits 31:16 hold "AC" in ASCII, bits 15:8 the major and bits 7:0 the
minor version. Its value of 0x41430103 is version 1.3. Release 1.1 and the
new layout of release 1.2 read 0x41430101, and release 1.0 reads 0x41430100.

``CONTROL`` bit 1 selects how Deferrable Memory Writes (Type 0x5B and 0x7B)
are judged. At 0 (reset) a DMWr is a reserved type, tagged unsupported with
reason 1 unless malformed reason 1, 4 or 5 applies. At 1 it is judged as the
MWr of the same base, under every rule of an MWr (the specification's Type
rules). With the bit at 0 every TLP gets the tag that version 1.0
(``ID`` 0x41430100) gives it. Version 1.0 has no bit 1 and ignores writes to
it, so host software that writes ``CONTROL`` with bit 1 set, without a
read-modify-write, enables DMWr in this version.

``CONTROL`` bit 2 enables the optional byte-enable order rule (malformed
reason 7, *acanthus-tlp specification*, Section 4). At 0 (reset) every TLP
gets the tag that release 1.2 gives it. At 1 a memory request (MRd, MWr, and
a DMWr while bit 1 is 1) of 3 DWs or more, or of 2 DWs with address bit 2
set, is tagged malformed with reason 7 when its first DW byte enables are not
1111, 1110, 1100 or 1000 or its last DW byte enables are not 1111, 0111, 0011
or 0001, unless a lower malformed reason applies. ``MALFORMED_COUNT`` counts
these TLPs like any other malformed one. Releases 1.2 and earlier have no bit
2. They ignore writes to it and read it as 0, so software that wrote the bit
as 1 on release 1.2 read it back as 0, and enables the check on this
version.

A write to ``MONITOR_CONTROL`` starts a transfer of trim and enable to the
monitor domain. ``MONITOR_STATUS`` bit 1 is set from that write until the
monitor domain has acknowledged the value. Bit 0 is set once the monitor
domain has acknowledged the last value written (or the reset value), and is
cleared by every write and by a monitor reset. A write during a
transfer is sent when that transfer ends, so the monitor always ends with the
last value written. ``MONITOR_CODE`` bit 31 is set when a code captured after
the last reset of either domain has arrived.

5. Resets
=========

A core reset (``rst_n`` low) acts as follows.

* ``dl_ready``, ``cfg_cmd_ready``, ``cfg_rsp_valid``, ``host_hdr_valid``,
  ``host_rd_ready``, ``host_rd_valid`` and ``host_free_ready`` go to 0 at once
  and stay 0 until the reset synchronizer releases, two ``clk`` edges after
  ``rst_n`` rises.
* Both stores become empty, the write pointers and ``host_data_wr_ptr`` return
  to 0, every register returns to its reset value and the framing carry is
  cleared.
* The host must drop every header, pointer and row it holds. The data link
  layer must drop the interrupted TLP and start its first beat after the reset
  with a new TLP at DW 0. The configuration unit must drop an interrupted
  command and reply and start with a command word.
* The monitor domain keeps running. The core holds off its trim request for 64
  cycles, then sends the reset values of trim and enable, and marks the code not
  valid until a new code has arrived.

A monitor reset (``mon_rst_n`` low) resets only the monitor-domain handshake
and capture flops. The core keeps all traffic running, learns of the reset,
sends the current ``MONITOR_CONTROL`` value again when the monitor domain is
out of reset, and marks the code not valid until a code captured after the
reset has arrived.

6. Requests that meet
=====================

The outcome is defined wherever two requests can meet on one address or
resource.

.. table:: Outcomes of concurrent requests

   ==========================================  =============================================
   Case                                        Outcome
   ==========================================  =============================================
   Host reads the row that the packer writes   DWs that the pointer had passed, and the host
   in the same cycle                           had not returned, when the read was taken are
                                               returned correctly, from the packer's staging
                                               register
   Counter cleared by a write in a cycle in    The write clears the counter and the events of
   which it counts                             that cycle are then added, so none is lost.
                                               The clear is made at the edge at which a
                                               ``CONTROL`` write would be made
                                               (*acanthus-tlp specification*, Section
                                               5.10), after the data word is accepted and
                                               before the status word is on the pins
   Code arrives while ``MONITOR_CODE`` is      The read returns either the old or the new
   read                                        code with its valid bit, never a mix
   Free and payload write in the same cycle    The free is checked against
                                               ``host_data_wr_ptr`` as shown on the pins in
                                               the cycle of the free, less the DWs returned
                                               before it, and both take effect
   Header store full while the host takes      The taken entries are free from the next
   headers                                     cycle on, and ``dl_ready`` can rise from the
                                               second cycle after the take, as the
                                               reservation of Section 2.3 allows
   Write to ``MONITOR_CONTROL`` during a       The new value is sent after the current
   transfer                                    transfer ends
   Trim update and monitor reset together      The core resends the value in
                                               ``MONITOR_CONTROL`` after the reset
   Read of a header store entry while it is    Never issued. An entry is read only after the
   written                                     edge that wrote it
   Write to ``CONTROL`` bit 1 while a DMWr is  Two outcomes are allowed: the DMWr is judged
   in flight                                   wholly with the old value or wholly with the
                                               new one, never with a mix. A DMWr whose last
                                               header DW (Section 2.1) is accepted on
                                               ``dl_*`` at or after the first
                                               edge at which ``cfg_rsp_valid`` is high with
                                               the write's status word is judged with the
                                               new value. One whose header was on the east
                                               pins before the write's data word was
                                               accepted was judged with the old value. The
                                               counters count the tag that the header
                                               carries.
   Write to ``CONTROL`` bit 2 while memory     As for bit 1: each request is judged wholly
   requests are in flight                      with the old or wholly with the new value. One
                                               whose last header DW is accepted on ``dl_*``
                                               at or after the first edge at which
                                               ``cfg_rsp_valid`` is high with the write's
                                               status word is judged with the new value, one
                                               whose header was on the east pins before the
                                               write's data word was accepted with the old.
                                               A write of bits 1 and 2 together applies both
                                               in the same cycle. A core reset clears the
                                               bit, and a write taken in the first cycle
                                               after the reset applies as any other
   Several writes to ``CONTROL`` bit 1         Each applies from its own write, in command
                                               order, so the last one written holds. A write
                                               that leaves the bit as it was changes
                                               nothing. A burst that writes ``CONTROL``
                                               writes the bit even if its status is 3 (a
                                               read-only register in the burst).
                                               A core reset clears the bit. A read that
                                               returns the bit gives its value when the
                                               read was made, not that under which earlier
                                               DMWrs were judged.
   Write to ``MAX_PAYLOAD``, ``PASID_BASE``,   As for ``CONTROL`` bit 1: each TLP is judged
   ``PASID_ENABLE_LOW`` or ``_HIGH``,          wholly with the old or wholly with the new
   ``STREAM_BASE`` or ``STREAM_ENABLE`` while  value of the register, within the same bounds
   TLPs are in flight
   ==========================================  =============================================

7. Timing budgets
=================

.. table:: Port budgets in ``func``

   ===========  ===========  =========================================
   Ports        Budget       Note
   ===========  ===========  =========================================
   dl_*         400 ps       each way, the neighbour abuts
   host_*       550 ps       each way
   cfg_*        500 ps       each way
   scan_*       40% of 10ns  in shift, every port
   ===========  ===========  =========================================

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.
