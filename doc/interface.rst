PUCCH receiver interface
========================

``pucch_rx`` takes the resource elements of four carriers on the west edge,
one stream per carrier, and returns one 64-bit soft record per user and slot
on the east edge. Software configures the carriers and fills the user table
over APB on the north edge. Each carrier is processed by its own placement of
the ``pucch_carrier`` partition, and the partitions share the top's Cholesky
engine, user table and soft buffers over on-chip links. This document gives
what you see at the ports and registers of both levels, the fixed-point
processing between them, and the outcome wherever two requests can meet on
one address or resource.

Ports of pucch_rx
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1105.92 MHz
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous reset of the ``clk`` domain, active low
   * - ``presetn``
     - in
     - 1
     -
     - asynchronous reset of the ``pclk`` domain, active low
   * - ``grid0_valid`` .. ``grid3_valid``
     - in
     - 1
     - ``clk``
     - element of carrier N offered
   * - ``grid0_ready`` .. ``grid3_ready``
     - out
     - 1
     - ``clk``
     - carrier N accepts an element
   * - ``grid0_data`` .. ``grid3_data``
     - in
     - 256
     - ``clk``
     - element samples, eight antennas
   * - ``grid0_tag`` .. ``grid3_tag``
     - in
     - 15
     - ``clk``
     - element position and slot
   * - ``soft_valid``
     - out
     - 1
     - ``clk``
     - a record is on ``soft_data``
   * - ``soft_last``
     - out
     - 1
     - ``clk``
     - last record of the slot
   * - ``soft_data``
     - out
     - 64
     - ``clk``
     - soft record
   * - ``frame_strobe``
     - in
     - 1
     - ``clk``
     - frame boundary pulse
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - APB byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - APB write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - APB byte strobes
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - APB read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - APB completion and error
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 92
     -
     - scan chains

A grid port ``gridN_*`` is carrier N and connects straight to partition N's
``grid_*`` ports, with no logic at the top. Transfers on ``clk`` ports happen
at a rising edge of ``clk``.

Grid streams
------------

An element transfers at a rising edge where ``gridN_valid`` and
``gridN_ready`` are both 1. Each element is one resource element of one OFDM
symbol for the eight antennas.

.. list-table:: Grid element
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - ``data[32a+15:32a]``
     - antenna a (0 to 7), in-phase part, 16-bit two's complement
   * - ``data[32a+31:32a+16]``
     - antenna a, quadrature part, 16-bit two's complement
   * - ``tag[14]``
     - last element of the slot
   * - ``tag[13:9]``
     - slot number ns (0 to 19)
   * - ``tag[8:6]``
     - symbol l (0 to 6)
   * - ``tag[5:4]``
     - PRB (0 to 2)
   * - ``tag[3:0]``
     - subcarrier k (0 to 11)

A slot has one to three PRBs, and the PRB number of its last element plus one
gives the count. You must send the elements in symbol-major order (for l in
0 to 6, for each PRB, for k in 0 to 11), which puts ``last`` on symbol 6, the
highest PRB and subcarrier 11. With the normal cyclic prefix, symbols 2, 3 and
4 carry the reference signal and symbols 0, 1, 5 and 6 the data. Tag values
outside the ranges above must not be sent.

``gridN_ready`` comes from a flop in the partition, so the partition lowers it
one cycle ahead of any element that it could not use at once.

* Within a running slot, from the element after the first up to the element
  with ``last``, ``gridN_ready`` stays at 1 and the partition takes one
  element a cycle.
* After the element with ``last``, ``gridN_ready`` alternates as while
  waiting, starting at 1 in the next cycle.
* While the partition waits for the first element of a slot, after an enable
  and after each slot, ``gridN_ready`` alternates 1 and 0, because the next
  element may be a first element that must wait. After an enable it is 0 in
  the first cycle.
* After a first element is taken, ``gridN_ready`` stays at 0 while the
  sequence generator runs and while the pair that the slot targets (pair
  ns[0]) still holds a slot that the transform has not released. With the
  pair free, the element after the first is taken 3 ns + 16 cycles after the
  first (16 cycles at ns = 0, 73 at ns = 19).
* While the partition's ``clk`` logic is in reset, ``gridN_ready`` is 0 (see
  Resets).

The partition drops elements until the first element of a slot (symbol 0,
PRB 0, subcarrier 0). It pulses ``stat_skipped`` once, at the first dropped
element, for every waiting period in which it dropped at least one. This
covers a partial slot after a reset or an enable, and any element after a
slot's last that is not a first element.

A first element always starts a new slot. If the previous slot is still
running because its last element never came, that slot is abandoned: it gets
no slot end and no processing, its partial data stays in its pair until the
next slot of that parity overwrites it, and ``stat_skipped`` pulses once. The
new slot then goes on as usual, except that ``gridN_ready`` was still 1 when
the new first element arrived, so the element behind it is taken too, and
the third element waits for the sequence generator instead. A slot of the other parity that the transform
still holds is not touched. A first element that also carries ``last`` is a
whole slot of one element. ``gridN_ready`` then stays 0 while the sequence
generator runs and the pair is held, and alternates as while waiting after
that.

Otherwise the partition does not check the order within a slot. Every element
from a first element up to the next element with ``last`` is written at the
address that its tag gives, in the pair of the first element, whatever its ns
field holds.

The data and tag flops of the grid port are clocked through a clock gate that
is open while ``gridN_ready`` is 1, and only ``gridN_valid`` goes to a free
running flop. In a simulator, a testbench that changes the grid inputs at the
rising edge of ``clk`` can race with the gated clock and have the next element
captured, so drive and sample the grid ports away from the rising edge (at the
falling edge, for example).

A disabled carrier holds ``gridN_ready`` at 1 from the cycle after it sees
``cfg_enable`` at 0, drops every element and reports neither skipped elements
nor slot ends. A slot that is running when the carrier is disabled is
abandoned.

Soft-symbol stream
------------------

The east-edge stream has no ready, and the receiver of the stream must take a
record at every edge where ``soft_valid`` is 1.

.. list-table:: Soft record
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [15:0]
     - soft symbol, real part, two's complement
   * - [31:16]
     - soft symbol, imaginary part, two's complement
   * - [43:32]
     - quality figure, unsigned
   * - [49:44]
     - user index u, the entry's position in the carrier's part of the table
   * - [51:50]
     - carrier
   * - [56:52]
     - slot ns
   * - [58:57]
     - format (0 = 1, 1 = 1a, 2 = 1b, and a table format of 3 is reported as 2)
   * - [59]
     - the PRB's covariance was replaced by the scaled identity
   * - [63:60]
     - the PRB's covariance exponent (see Covariance)

Each parity (ns[0]) has its own soft buffer, which holds one open slot at a
time. A parity opens for slot ns at the first ``stat_slot_end`` of any carrier
for that slot. Each record is written at address ``carrier*64 + u`` of its
parity's buffer. A second record to the same address in the same slot
overwrites the first.

A carrier has finished the slot when it reports ``stat_done`` for it. A
disabled carrier counts as finished, and a carrier whose list for the slot is
empty reports ``stat_done`` right after its list fetch. The parity is streamed
when every carrier has finished, or when its deadline expires, whichever comes
first. A carrier that ends the open slot again after its ``stat_done`` for it
stays finished, so the slot may stream before the second processing's records
arrive, and those are then dropped. The stream holds only the addresses that
received a record in that slot, in increasing address order, one record a
cycle with no gap, and ``soft_last`` is 1 on the last one. Records therefore
leave in table order, whatever order the lanes produced them in. A slot that
received no record produces no stream and no ``soft_last``. Only one parity
streams at a time, and when both are ready in the same cycle, parity 0 goes
first.

The deadline count of a parity starts at the first ``stat_slot_end`` of its
open slot and restarts at every later ``stat_slot_end`` of that slot, so it
runs from the slot's last symbol seen. Only enabled carriers report slot ends,
so every slot end counts. The DEADLINE register holds the number of cycles
from the last restart to the stream, and its reset value is 79,800. The count
expires DEADLINE + 3 cycles after the last restart. A running count compares
with the new DEADLINE value from the write on, so a count already past it
expires at once. At expiry the parity is streamed with what has arrived, and
the deadline-missed status bit of every enabled carrier that had not finished
is set. A full stream of 144 records then takes at most 148 cycles, so with
the reset value the last record leaves within 79,952 cycles of the slot's last
``stat_slot_end`` at the partition's port, one of them in the top's status
register (see Ports of pucch_carrier). A record that the soft buffer takes in
the cycles of the expiry is written first and streamed, and the stream's start
moves later. Each partition then offers at most one record for each lane, so
the start moves by at most 20 cycles (see below for a remembered slot). The
last record then leaves within 79,972 cycles, which still meets the
requirement of 80,000 cycles. An enabled carrier that never ends the slot has
not finished it, so the parity streams at its deadline and that carrier's
deadline-missed bit is set.

A slot end of the slot that its parity is streaming, starts to stream in that
cycle or streamed last is late, and opens nothing. The records of its
processing are taken and dropped, its ``stat_done`` is ignored, and only its
carrier's deadline-missed bit is set, in the cycle after the slot end reaches
the soft buffer. Once a slot's stream has started, every record of a
processing that answers a slot end of that slot is taken and dropped in the
same way, whenever it arrives, and changes neither the buffer, nor the set of
written addresses, nor any carrier's finished state. It can therefore never be
streamed with a later slot of the parity, even one with the same number.

Records and ``stat_done`` pulses are matched to the slot end that they
answer. For each carrier the soft buffer keeps the slot ends that it has not
yet answered with ``stat_done``, oldest first, each with what it was answered
with: the slot open on its parity, the slot remembered there, or nothing. A
partition processes its slot ends in order and has at most four outstanding
(two queued, one fetched or transformed, one in the lanes; see Slot
sequencing), so a record or a done pulse belongs to the oldest kept
slot end with its slot number. A record is written while the slot that its
slot end was answered with is open, waits at its port while that slot is
remembered, and is otherwise taken and dropped: after a late slot end, or once
that slot has started to stream, also while a later slot with the same number
is open or remembered. A done pulse likewise counts only while that slot is
open or remembered, and is otherwise ignored. A partition reports each slot
end that a disable drops with ``stat_dropped``, and the newest kept slot end
with that slot number is then forgotten. Should a fifth slot end
come, the oldest kept one is forgotten. Where the done pulse of an empty list
overtakes the one of the slot before it and both carry the same slot number
(the same slot ended twice, with its list emptied in between), the done pulse
is matched to the older slot end.

A slot end of the slot that the parity
streamed last stays late while the parity is busy with another slot, and for
DEADLINE + 1 cycles after that stream ends. After that, a slot end with the
same slot number opens the parity as a new slot (the same ns one frame
later). A slot end of slot ns + 2 (mod 20) opens the parity as usual.

When a slot ends on a parity that is still open or streaming for another slot,
the new slot is remembered, with the ``stat_done`` pulses that answer its slot ends,
and the parity opens for it as soon as the current stream ends. Its deadline
count runs from its own last slot end, as an open slot's does, and goes on
when the parity opens. When its count comes within 512 cycles of its expiry
while the slot ahead of it is still open, the open slot's count expires at
once: that slot streams with the records that have arrived, the missed bits
of its unfinished carriers are set, and the remembered slot opens when that
stream ends, with its own count still running. With DEADLINE at 512 or more,
the parity therefore opens for the remembered slot before its count expires,
and the remembered slot streams by its own deadline as an open slot does.
With a smaller DEADLINE the count can expire first, and the slot then streams
as soon as the parity opens for it, with the records taken until its stream
starts. With no slot remembered, a slot end of another slot that arrives in the cycle in
which the stream ends opens the parity at once. Records of a remembered slot
wait at their partitions until the parity opens. They then arrive together,
up to five from each partition, and if the count expires while they arrive,
they can move the stream's start by at most 48 cycles. One slot can be
remembered per parity. A carrier must not end a slot of a parity that already
has one slot open and one remembered.

APB and registers
-----------------

The APB slave follows the AMBA APB protocol with ``pready``, ``pslverr`` and
byte strobes. Every register and the user table lie in the ``clk`` domain,
behind a four-phase bridge, so every access has wait states. The slave takes
the access in its setup phase, holds its address and data, and raises a
request that crosses into ``clk`` through a two-flop synchronizer. The ``clk``
side performs the access and raises an acknowledge, which crosses back the
same way. The slave then ends the access with ``pready`` 1 for one cycle. A
register access typically holds ``pready`` at 0 for about four ``pclk``
cycles. A table access takes a few ``clk`` cycles more, and up to about 140
``clk`` cycles more while a list fetch holds the table. ``prdata`` is 0 on an
access that ends with ``pslverr`` 1. A new access cannot start in the cycle in
which ``pready`` is 1. An access whose setup phase the slave missed, because
the slave was still leaving its own reset, starts in its access phase.

Addresses are byte addresses, and ``paddr[1:0]`` is ignored. The slave starts
an access at ``psel`` and does not read ``penable``: its ``pready`` comes from
a register one cycle after the setup phase at the earliest, so it is always
raised in the access phase.

.. list-table::
   :header-rows: 1
   :widths: 13 14 33 9 14 17

   * - address
     - name
     - bits
     - reset
     - access
     - function
   * - 0x000 + 4c
     - CARRIER_CFG c (c = 0 to 3)
     - [0] enable, [1] group hopping, [3:2] window, [24:16] cell identity,
       other bits read 0
     - 0
     - read, write
     - configuration of carrier c
   * - 0x010
     - DEADLINE
     - [16:0] cycles
     - 79,800
     - read, write
     - cycles from a slot's last slot end to its stream
   * - 0x014
     - IRQ_STATUS
     - [21:0], see the next table
     - 0
     - read, write 1 to clear
     - events
   * - 0x018
     - IRQ_ENABLE
     - [21:0], same bits
     - 0
     - read, write
     - events that drive ``irq``
   * - 0x01C
     - FRAME_COUNT
     - [31:0]
     - 0
     - read only
     - rising edges of ``frame_strobe`` since reset
   * - 0x020
     - WHITEN_MAX
     - [15:0] cycles
     - 0
     - read, a write clears it
     - largest whitening round trip
   * - 0x024
     - STATUS
     - [3:0] carrier busy, [4] engine busy, [5] soft stream active
     - 0
     - read only
     - levels
   * - 0x400 + 4a
     - USER_TABLE a (a = 0 to 255)
     - [31:0] table word
     - not reset
     - read, write with ``pstrb`` = 1111
     - user table

.. list-table:: IRQ_STATUS and IRQ_ENABLE
   :header-rows: 1
   :widths: 15 85

   * - bits
     - event (bit c of a group is carrier c)
   * - [3:0]
     - the carrier may rewrite its table entries: the odd slot of a subframe
       fetched its user list, or that slot was dropped after the even slot's
       fetch (see User table)
   * - [7:4]
     - the carrier had not finished when its slot's deadline expired, or it
       ended a slot that its parity had already streamed
   * - [11:8]
     - the carrier had more than 36 valid table entries at a fetch
   * - [15:12]
     - a PRB's covariance was replaced by the scaled identity
   * - [19:16]
     - a partial slot was dropped
   * - [20]
     - the engine clamped a pivot
   * - [21]
     - a rising edge of ``frame_strobe``

Register writes honour ``pstrb`` byte by byte. These accesses end with
``pslverr`` 1, read 0 and change nothing: any address from 0x028 to 0x3FC or
from 0x800 to 0xFFC, a table write with ``pstrb`` other than 1111, and any
access while the ``clk`` domain is in reset (see Resets). A write to
FRAME_COUNT or STATUS ends normally and changes nothing.

An event that arrives in the same cycle as a write that clears its bit leaves
the bit set. ``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, taken from a
``clk`` flop through two ``pclk`` synchronizer stages and a ``pclk`` flop, so
it follows the registers within about three ``pclk`` cycles.

``cfg_enable`` of carrier c follows CARRIER_CFG c bit 0 one cycle after the
write. The cell identity, hopping and window reach the partition only while
its ``cfg_enable`` is 0. A write that sets them together with enable takes
effect at once, and a change written while the carrier is enabled is held (and
read back) until the next disable.

WHITEN_MAX holds the largest N = c_w - c_0 + 1 over every request since reset
or the last write to it. Any write clears all of it, whatever ``pstrb`` holds.
c_0 is the cycle at whose closing edge a partition's first covariance beat is
taken at its port, and c_w the cycle in which that partition's last whitening
beat stands at its port. The count starts after any wait for the engine, so
every counted request found the engine idle.

FRAME_COUNT counts the rising edges of ``frame_strobe``, which is registered
at the port, and wraps at 2^32. A ``frame_strobe`` that is high when the reset
ends counts as a rising edge.

User table
~~~~~~~~~~

The user table holds 256 words. Carrier c's user u is at table address
``c*64 + u``, so each carrier has 64 entries.

.. list-table:: User table word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [0]
     - valid
   * - [2:1]
     - format (0 = 1, 1 = 1a, 2 = 1b, 3 is reserved and treated as 1b)
   * - [4:3]
     - PRB in even slots
   * - [8:5]
     - cyclic shift in even slots (0 to 11)
   * - [10:9]
     - orthogonal cover in even slots (0 to 2)
   * - [12:11]
     - PRB in odd slots
   * - [16:13]
     - cyclic shift in odd slots
   * - [18:17]
     - orthogonal cover in odd slots
   * - [19]
     - n'(ns) mod 2 in even slots
   * - [20]
     - n'(ns) mod 2 in odd slots
   * - [31:21]
     - reserved, stored and read back, otherwise ignored

The PRB, shift and cover of a slot follow from the user's resource index
n'(ns) of 3GPP TS 36.211, section 5.4.1, which also sets S(ns), the rotation
of the data symbols: S(ns) is 1 when n'(ns) is even and j when it is odd. The
reference symbols carry no S(ns). The shift and cover alone do not give
n'(ns), because the same pair belongs to different resource indexes at
different delta-shifts (shift 2 and cover 0 are n' = 1 at delta-shift 2 but
n' = 2 at delta-shift 1), so you must write n'(ns) mod 2 of each slot into
bits 19 and 20. The transform takes S(ns) off the data of users whose bit is
set (see Transform).

One table entry serves both slots of a subframe, and the table has one copy.
Each list fetch reads it from one consistent state. A carrier's list-fetched
bit (IRQ_STATUS bits 3:0) is set when the odd slot of a subframe has fetched
its list, and not at the even slot's fetch. You must leave a carrier's entries
unchanged from its even slot's fetch until that bit is set, and rewrite them
for the next subframe after the bit is set and before the next even slot ends.
If the partition drops its odd slot after the even slot's fetch and before the
next fetch or disable (a partial or abandoned slot, see Grid streams), the bit
is set with the skipped bit instead. After a disable, a drop sets the skipped
bit alone. If the odd slot never arrives at all, the bit is set only at the
next odd slot's fetch. Only the first 36 valid entries of a carrier are
processed, and more than 36 sets the carrier's overflow bit. An entry whose
PRB lies beyond the slot's PRB count produces no record. An entry with a shift
above 11 or a cover of 3 occupies no bin, and its record (if its PRB lies in
the slot) carries a zero soft symbol and quality.

Ports of pucch_carrier
----------------------

Every input of the partition except ``clk`` and the scan ports is registered
in the partition with no logic between the pin and the flop, and every output
comes from a flop. ``rst_n`` is already synchronous at the top, and its
registered copy is the synchronous reset of every register of the
partition.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 60

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and the synchronous reset from the top (active low)
   * - ``grid_valid``, ``grid_ready``
     - in, out
     - 1
     - grid stream handshake
   * - ``grid_data``
     - in
     - 256
     - element samples
   * - ``grid_tag``
     - in
     - 15
     - element position and slot
   * - ``user_req``
     - out
     - 1
     - one-cycle request for the user list
   * - ``user_valid``, ``user_last``
     - in
     - 1
     - list beat, and last beat
   * - ``user_data``
     - in
     - 32
     - list beat
   * - ``cov_valid``, ``cov_last``
     - out
     - 1
     - covariance beat, and beat 15
   * - ``cov_ready``
     - in
     - 1
     - top accepts a covariance beat
   * - ``cov_data``
     - out
     - 72
     - four 18-bit values
   * - ``whiten_valid``, ``whiten_last``
     - in
     - 1
     - whitening beat, and beat 15
   * - ``whiten_data``
     - in
     - 72
     - four 18-bit values
   * - ``result_valid``
     - out
     - 1
     - record offered
   * - ``result_ready``
     - in
     - 1
     - top accepts the record
   * - ``result_data``
     - out
     - 64
     - soft record
   * - ``cfg_enable``
     - in
     - 1
     - carrier enabled
   * - ``cfg_carrier``
     - in
     - 2
     - carrier number written into each record
   * - ``cfg_cell_id``
     - in
     - 9
     - physical cell identity (0 to 503)
   * - ``cfg_group_hop``
     - in
     - 1
     - sequence-group hopping on
   * - ``cfg_window``
     - in
     - 2
     - delay window of the per-subcarrier estimate, 1 to 3 bins (0 is
       taken as 1)
   * - ``stat_slot_end``, ``stat_list_fetched``, ``stat_done``,
       ``stat_dropped``, ``stat_skipped``, ``stat_overflow``, ``stat_flagged``,
       ``stat_busy``
     - out
     - 1
     - status, see Status outputs
   * - ``stat_slot``, ``stat_done_slot``
     - out
     - 5
     - slot numbers of ``stat_slot_end``, and of ``stat_done`` or
       ``stat_dropped``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan chains

The ``cfg_*`` inputs are registered once inside the partition and must not
change while the partition is enabled or busy. The top passes a change only
while the carrier is disabled, but a slot that was already running when the
carrier was disabled still runs to its end. Change a carrier's cell identity,
hopping or window only after you have disabled it and STATUS shows the
carrier no longer busy.

A disabled partition keeps ``grid_ready`` at 1 and drops every element. Once
the slot that was running has finished, it asks for no list and sends
nothing.

.. list-table:: Status outputs
   :header-rows: 1
   :widths: 30 70

   * - port
     - meaning
   * - ``stat_slot_end``, ``stat_slot``
     - pulse when a slot's last element was written, and its slot number,
       held until the next pulse
   * - ``stat_list_fetched``
     - pulse when the list of an odd slot has arrived and its last list word
       is written, or with ``stat_skipped`` when a slot is dropped after an
       even slot's fetch and before the next fetch or disable
   * - ``stat_done``, ``stat_done_slot``
     - pulse when every record of the slot has been taken at the result
       port, or at once for an empty list, and its slot number, held until
       the next pulse
   * - ``stat_dropped``
     - pulse when a disable dropped a slot end, with its slot number on
       ``stat_done_slot``. The dropped slot ends are the queued ones, and one
       whose last element was written as the disable arrived
   * - ``stat_skipped``
     - pulse when ingest dropped part of a slot
   * - ``stat_overflow``
     - pulse when a list header arrives with overflow set
   * - ``stat_flagged``
     - pulse when a PRB's covariance was replaced by the scaled identity, at
       the start of its covariance transfer
   * - ``stat_busy``
     - level, 1 while a slot is queued, fetched, transformed or combined, or
       its done pulse or drop report is pending

``stat_slot`` and ``stat_done_slot`` reset to 0. An empty list is done at its
fetch, so the ``stat_done`` of an empty slot can come before the previous
slot's last record has left the result port. The done pulses are then not in
slot order, and you must match them to slots by ``stat_done_slot``. When the
done pulses of an empty list and of the lanes fall in the same cycle, the
lanes' pulse goes first and the empty list's follows one cycle later, each
with its own slot number. A drop report waits for both.

The top registers every status output once before its soft buffers and
registers use it, so a pulse acts at the top one cycle after it stands at the
port. All status outputs pass the same stage and keep their order. The records
are not delayed, but a slot end leaves the partition long before the slot's
first record, because the list fetch and the transform lie between them, and
a done pulse only after the slot's last transfer. The records therefore keep
their order with the status as well.

All top outputs to the partitions come from flops. ``user_data`` and
``whiten_data`` are buses shared by the four partitions, and each partition
has its own ``user_valid``, ``user_last``, ``whiten_valid`` and
``whiten_last``.

User list
~~~~~~~~~

When a slot starts its processing (see Slot sequencing), the partition pulses
``user_req`` for one cycle. The top remembers the request and answers with
beats on ``user_valid`` and ``user_data``, with ``user_last`` on the last beat.
There is no ready, and the partition takes every beat, at any rate up to one a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - beat
     - content
   * - 0, header
     - [5:0] count of entries sent (0 to 36), [6] overflow (more than 36
       valid entries), the other bits 0
   * - 1 to count
     - one valid entry each, in increasing table order: [18:0] the table
       word's bits 18:0 (bit 0 is 1), [24:19] the user index u, [26:25] the
       table word's bits 20:19, the other bits 0

``user_last`` is on the header when the count is 0. The top reads the
carrier's 64 table words twice, once to count the valid entries and once to
send them. The header comes about 70 cycles after the request, the entries
follow as the second pass finds them (not always in consecutive cycles), and
the last beat comes at most about 140 cycles after the request. The top
fetches one list at a time.

The partition does not use the header's count for sequencing. It counts the
entries as they arrive, keeps the first 36, and ends the list at the beat with
``user_last``, which must be the last beat.

An entry has two numbers. Its list position j (0 to 35) is the order of
arrival and addresses the estimate store. Its user index u (0 to 63) is its
table address within the carrier and goes into the record, so the record is
written at soft-buffer address ``carrier*64 + u``, the same address as the
entry in the table. With only entries 0 and 40 valid, for example, entry 40
is list position 1, its estimates are at words 12 to 23, and its record
carries u = 40.

Covariance and whitening
~~~~~~~~~~~~~~~~~~~~~~~~

Both directions carry 64 values of 18 bits in 16 beats of four. Value
v[4b+i] is at bits [18i+17:18i] of beat b.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - values
     - content
   * - v[0] to v[7]
     - diagonal entries 0 to 7, real (at least 0 in R, above 0 in W)
   * - v[8+2t], v[9+2t]
     - real and imaginary part of the t-th strictly lower entry (t = 0 to
       27), in the order (1,0), (2,0), (2,1), (3,0), (3,1), (3,2) and so on
       up to (7,6)

R is Hermitian, so its upper triangle is the conjugate of the lower. W is
lower triangular, and its upper triangle is zero.

A beat transfers at each rising edge where ``cov_valid`` and ``cov_ready`` are
both 1. The partition sees ``cov_ready`` only through its port register, so
the covariance is sent as a burst after a handshake on beat 0.

#. The partition requests the engine by raising ``cov_valid`` with beat 0,
   and holds both until it sees that beat 0 was taken.
#. ``cov_ready`` rises when the top chooses the partition and stays at 1
   until beat 0 is taken.
#. In the next cycle beat 0 is still on the port with ``cov_valid`` at 1, and
   ``cov_ready`` is 0 so that the top does not take it again.
#. Beats 1 to 15 follow on the next 15 cycles, one a cycle, with ``cov_last``
   on beat 15, and ``cov_ready`` is 1 for all of them.
#. After beat 15, ``cov_ready`` stays at 0 until the whitening answer has been
   sent. The top counts the beats and does not use ``cov_last``.

At best the 16 beats take 17 cycles. The top answers with 16 beats on 16
consecutive cycles, on ``whiten_valid``, ``whiten_data`` and ``whiten_last``
(beat 15), with no ready. The partition also accepts whitening beats with
gaps. A partition has at most one covariance outstanding, and the answer
belongs to the PRB of the last covariance it sent. The partition writes beats
3w to 3w+2 to the estimate store in the cycle after beat 3w+2 arrives (beat
15 alone), and the whitening counts as stored in the cycle after the word
holding beat 15 is written.

Results
~~~~~~~

The partition offers each record, in the soft record format, on
``result_valid`` and ``result_data``. It transfers at a rising edge where
``result_valid`` and ``result_ready`` are both 1. The partition holds the record
on its port until it has seen the transfer through its own ``result_ready``
register, so the record is still on the port in the cycle after the transfer.
``result_ready`` is therefore a top flop that is never 1 in two cycles running,
and a partition sends at most one record every two cycles. A record whose slot
is not yet open at the top waits at the partition.

The lanes produce records grouped by PRB and, within a PRB, in list order,
but the order at the port is free. An entry whose PRB for the slot's parity is
not below the slot's PRB count gets no record, and the partition does not wait
for it before ``stat_done``. An entry with a valid PRB but a shift above 11 or
a cover of 3 gets a record whose bits [43:0] are zero, whatever its words in
the estimate store hold at the time.

Slot sequencing
~~~~~~~~~~~~~~~

A partition works on one slot at a time.

#. Each slot end enters a queue of two. Two is the most that can wait,
   because a third slot needs the pair of the first, which ingest keeps
   closed until the first slot's transform has run. Disabling the carrier
   empties the queue and frees the pairs of the slots that it drops.
#. A queued slot starts when the transform of the previous slot is done and
   its lanes have finished reading the estimate store. It fetches its list
   and writes it to words 488 to 492, and ``stat_list_fetched`` follows the
   last beat.
#. With an empty list the transform only releases the pair, and
   ``stat_done`` follows at once, with no covariance and no record.
#. Otherwise the transform runs PRB by PRB. The covariance accumulator sends
   each PRB's matrix when it sees that PRB's last bin, and takes one bin every
   32 cycles at best.
#. The lanes start on the slot as soon as they have finished the previous
   one. They take the PRBs in order, and start PRB p when both of these have
   happened in the slot: the transform has written every estimate and data
   word of the users placed in PRB p and sent its last bin, and the
   whitening of PRB p is stored. For each PRB they load its whitening matrix
   and then combine its users in list order, ``LANES`` users at a time.
#. When the last PRB is finished the next slot may start, and once every
   record has been taken, ``stat_done`` pulses. Because the lanes wait for
   every PRB, no whitening of the slot is then outstanding, so a list is never
   fetched while a covariance is outstanding.

Partition memories
~~~~~~~~~~~~~~~~~~

Both stores hold 256-bit words in the grid element format, as two 128-bit
halves at one address, the low half [127:0] in one macro of a pair and the
high half in the other.

The grid store has two pairs, and a slot of parity ns[0] uses pair ns[0].
Element (l, PRB, k) is at word ``prb*84 + l*12 + k``, so words 0 to 251 are
used.

The estimate store has 512 words in two pairs (address bit 8 selects the
pair). It holds one slot at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - words
     - content
   * - 0 to 431
     - estimate of list position j (0 to 35) at subcarrier k, word
       ``j*12 + k``
   * - 432 to 467
     - despread data of list position j, word ``432 + j``
   * - 468 to 485
     - whitening matrix of PRB p, word ``468 + 6p + w`` (w = 0 to 5) holding
       beats 3w, 3w+1 and 3w+2 at [72i+71:72i], bits [255:216] zero, and
       word 5 holding beat 15 alone
   * - 488 to 492
     - user list, list position j at word ``488 + j/8``, bits
       [32(j mod 8)+31 : 32(j mod 8)], in the entry beat format

Four requesters share the estimate store, one access a cycle, in a fixed
priority: whitening writes, list writes, the transform, the lanes. A
requester holds its request until it is granted, and the access happens in
the granted cycle. Read data returns exactly two cycles after the grant, in
order. Whitening beats are gathered three at a time into one word, and the
write has the first priority because the beats have no ready. The transform
therefore waits at most one cycle in three while a whitening answer arrives.

A list is fetched only when no covariance is outstanding, so a list write
never meets a whitening write. The transform and the lanes do meet, because
the lanes read PRB p while the transform works on PRB p+1 or writes the zero
words of unplaced entries at its end. The transform is granted first, and the
lanes hold their request, so the transform never waits for the lanes.

Signal processing in fixed point
--------------------------------

Every step below uses integers, arithmetic shifts and explicit saturation.
"Round" means add half of the last kept unit, then shift right
arithmetically, which rounds halves up. Saturation to N bits limits to
-(2^(N-1)) and 2^(N-1) - 1 unless it is called symmetric, which limits to
plus or minus (2^(N-1) - 1). The reference model computes exactly these
steps, and the hardware must match it bit for bit.

Ingest
~~~~~~

The sequence group and the cell-specific shifts follow 3GPP TS 36.211,
sections 5.4 and 5.5, with the Gold sequence c(n) of section 7.2 (Nc = 1600).

* Group hopping: f_gh(ns) = (sum over i = 0 to 7 of c(8 ns + i) 2^i) mod 30,
  with c_init = floor(cell_id / 30), and f_gh = 0 when hopping is off. The
  sequence group is u = (f_gh + cell_id mod 30) mod 30.
* Cell-specific shift: n_cs_cell(ns, l) = sum over i = 0 to 7 of
  c(56 ns + 8 l + i) 2^i, with c_init = cell_id, taken mod 12.
* The base sequence of length 12 has the phases phi(n) in {-3, -1, 1, 3} of
  3GPP TS 36.211, section 5.5.1.2, for group u.

Note that the design's table of phases was typed from knowledge of
3GPP TS 36.211, table 5.5.1.2-1, and compared only with a second, independent
transcription, not with the standard's text. The two transcriptions first
differed in rows u = 18 and u = 19, which now read
-3 3 1 1 -3 1 -3 -3 -1 -1 1 -3 and -1 3 1 3 1 -1 -1 3 -3 -1 -3 -1. The
reference model and the hardware hold the same table.

Each sample (I, Q) is multiplied by the conjugate of the base sequence,
represented as c_re + j c_im with c_re = +1 for phi = 1 or -1 and -1
otherwise, and c_im = +1 for phi > 0 and -1 otherwise. This is
exp(j phi pi / 4) times sqrt(2). The result is

* I' = (I c_re + Q c_im) >> 1
* Q' = (Q c_re - I c_im) >> 1

where >> 1 is an arithmetic shift that rounds toward minus infinity, saturated
to 16 bits (only +32,768 can occur, and it becomes +32,767). The element is
written at word ``prb*84 + l*12 + k`` of its slot's pair two cycles after it
is taken. The slot's ns and its seven shifts are latched beside the pair when
the first element is written, and its PRB count when the last element is
taken. ``stat_slot_end`` rises at the third rising edge after the edge at
which the last element transfers.

Transform
~~~~~~~~~

The twiddles are T[n] = round(1024 exp(-j 2 pi n / 12)), with sqrt(3)/2 taken
as 887/1024. Multiplying by T is exact in units of 1/1024.

For each PRB the transform builds seven sets of twelve bins, in this order:
reference covers 0, 1 and 2, then data covers 0, 1, 2 and 3. A reference set
uses symbols 2, 3 and 4 (i = 0, 1, 2) with the cover exponent
e_l = 4 oc i mod 12, which multiplies by the conjugate of exp(j 2 pi oc i / 3).
A data set uses symbols 0, 1, 5 and 6 with the Walsh covers ++++ (oc 0), +-+-
(oc 1), +--+ (oc 2) and ++-- (oc 3), and e_l = 0 for + and 6 for -. Bin n of
antenna a is

* S = sum over the set's symbols l and over k = 0 to 11 of
  x_a(l, k) T[((n + n_cs_cell(ns, l)) k + e_l) mod 12], exact;
* bin = round(S / 2^15), an 18-bit value that cannot overflow.

The bin therefore holds the DFT sum scaled by 1/32. A user with PRB p, shift s
and cover oc in the slot's parity occupies bins s, s+1 and up to
s + window - 1 (mod 12) of both the reference set and the data set of cover
oc. For list position j the transform writes:

* the estimate of each subcarrier k = 0 to 11, per antenna,
  E_j(k) = round(sum over d < window of bin_ref(s + d) conj(T[d k mod 12]) / 1024),
  saturated to 16 bits, at word ``j*12 + k``, where bin_ref is the reference
  set of cover oc;
* the despread data D_j = bin_data(s), from the data set of cover oc,
  saturated to 16 bits, at word ``432 + j``. When the entry's n'(ns) mod 2
  bit for the slot's parity is set, the data carries S(ns) = j, and D_j is
  bin_data(s) times -j instead, so its real part is the bin's imaginary part
  and its imaginary part the negated real part, each saturated to 16 bits.

An entry whose PRB is at or beyond the slot's PRB count, whose shift is above
11 or whose cover is 3 occupies no bin, and its estimate and data words are
written as zero. ``cfg_window`` 0 is taken as 1.

Every bin that no user occupies goes to the covariance accumulator, as eight
18-bit complex values, in set order and then in bin order. The PRB's last
transfer is data cover 3, bin 11, which no user can occupy. A PRB therefore
sends between 12 and 84 bins.

Note that the exponent folds the DFT twiddle, the shift removal and the cover
into one rounded twelfth root for each term. The result is exact in integers,
but it differs in the last bits from a DFT with rounded twiddles followed by a
separately rounded cover despreading, for reference covers 1 and 2.

The transform works on one PRB after another and, within a PRB, one set after
another. For each set it computes the twelve bins from 36 or 48 grid reads
each, one read a cycle, sends the set's unused bins, and then writes the
estimates (reference sets) or data words (data sets) of the users on that set
in list order. After the last set it writes the zero words of the entries
that occupy no bin, and it releases the grid pair as soon as the last set's
reads are done. It latches the slot's PRB count and shifts at its start,
because ingest may overwrite them once the pair is released. After the last
bin of each PRB, and once every word of that PRB's users is granted, it tells
the lanes that the PRB is ready. With the estimate store and the bin stream
never stalling, a slot of three PRBs and 36 users takes 13,851, 15,563 or
17,305 cycles for a window of 1, 2 or 3. An empty list releases the pair at
once and writes nothing.

Covariance
~~~~~~~~~~

For each PRB the accumulator sums, exactly, over its unused bins b:

* diagonal i: re(b_i)^2 + im(b_i)^2;
* lower entry (i, j): re = re(b_i) re(b_j) + im(b_i) im(b_j) and
  im = im(b_i) re(b_j) - re(b_i) im(b_j), which is b_i conj(b_j).

The 64 accumulators are 43 bits wide and never overflow for the at most 84
bins of a PRB. With fewer than 16 unused bins the PRB is flagged, every
diagonal entry is replaced by floor(sum of the eight diagonal sums / 8) and
every lower entry by zero.

The matrix is then scaled by a shift s = floor(log2 M) - 15, where M is the
largest diagonal entry, so that M lies in [2^15, 2^16) after the shift. s
ranges from -15 to 26. A positive shift truncates each value toward zero,
which keeps every off-diagonal part below the largest diagonal, and a
negative shift is an exact left shift. A matrix whose diagonal is all zero is
sent as it is, with s = 0. The record's exponent field is
e = s - 11, limited to 0 to 15, so that e = 15 means s = 26 and e = 0 means
s is 11 or less. The lanes receive the exact s.

The first beat is ready at best 7 cycles after the PRB's last bin has been
accumulated, later if the previous PRB's whitening is still outstanding.

Cholesky engine
~~~~~~~~~~~~~~~

The engine factors R = L L^H and returns W = L^-1, column by column. It builds
the inverse in the same pass by forward substitution, so L is never stored
whole. Every value written to the working matrix, L or the partial inverse is
saturated symmetrically to 18 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - quantity
     - scale
     - format
   * - working matrix A (R, then its Schur complements), L
     - 2^-17
     - 18-bit signed, diagonal real
   * - partial inverse X, final W off the diagonal
     - 2^-11
     - 18-bit signed
   * - reciprocal root r
     - 2^(e - 16)
     - 17-bit unsigned mantissa and exponent e = 0 to 5
   * - W diagonal r11
     - 2^-11
     - 18-bit, at most 92,682

For each column j from 0 to 7:

#. Pivot. d = A[j][j]. A pivot below 64 is replaced by 64 and the clamp flag
   is set. The floor is 64 because the format of W cannot hold a larger
   diagonal than the one this pivot gives.
#. Reciprocal root. Normalize by an even shift, m = d << 2e with m in
   [2^15, 2^17). Take the start value y0 = BASE[i] - round(SLOPE[i] f / 2^13)
   with i = (m >> 11) - 16 and f = m mod 2^11, from two 48-entry tables
   (BASE at 2^-16, SLOPE at 2^-12) that the reference model holds. Then one
   Newton step: q = round(y0^2 / 2^12), g = round((2^37 - m q) / 2^13),
   y1 = y0 + round(y0 g / 2^25), and the mantissa is min(y1, 2^17 - 1).
   Note that y1 reaches 2^17 when m is exactly 2^15 (pivots 128, 512,
   2,048, 8,192 and 32,768), and saturates there to 2^17 - 1.
   r11 is the mantissa when e = 5 and round(mantissa / 2^(5 - e))
   otherwise. For every pivot from 64 to 2^17 - 1 the mantissa lies within
   one unit (2^-16) of the exact value.
#. Scaling. With shift 16 - e, each result is round(a x mantissa / 2^(16 - e)):
   L[m][j] = A[m][j] r for m > j, and W[j][n] = X[j][n] r for n < j, which is
   final. The diagonal W[j][j] is r11.
#. Update. Each result is c - round(p / 2^17), with p the exact complex
   product: A[i][k] -= L[i][j] conj(L[k][j]) for j < k <= i (the diagonal
   keeps its real part), and X[i][n] -= L[i][j] W[j][n] for n <= j < i, where
   X[i][j] starts from 0 and W[j][j] is r11.

No operation of a step reads what another operation of the same step writes,
so the order inside a step does not change the result. The engine's timing
does not depend on the data. A clamp sets IRQ_STATUS bit 20.

Combining lanes
~~~~~~~~~~~~~~~

For list position j on PRB p, a lane works as follows. It uses the PRB's
covariance shift s to take the noise level out of the
whitened vectors, with t = 10 + floor(s / 2) and o = s mod 2 (0 or 1).

#. The whitening values are rounded by 2 bits to 2^-9 and saturated
   symmetrically to 16 bits. The diagonal is real.
#. Whitening a vector x: for each antenna a,
   y_a = round(sum over b <= a of W[a][b] x_b / 2^t), exact before the
   rounding, with each part saturated symmetrically to 16 bits.
#. d = W D_j and h_k = W E_j(k) for k = 0 to 11.
#. Soft symbol, exact sums over k and a: re = sum of
   re(h) re(d) + im(h) im(d), im = sum of re(h) im(d) - im(h) re(d), which is
   the sum of conj(h_k,a) d_a. Each part is round(sum / 2^(12 + o)),
   saturated symmetrically to 16 bits.
#. Quality: the exact sum over k and a of re(h)^2 + im(h)^2, shifted right
   by 14 + o bits and limited to 4095.

The whitened noise then has about the same size in every PRB, and the soft
symbol and the quality scale with the signal-to-noise ratio. The extra bit o
removes the factor of two that an odd s leaves in every product.

``LANES`` lanes (two in this design) work on different users of one PRB at
the same time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - resource
     - requests
     - outcome
   * - user table
     - an APB access and a list fetch in the same cycle, table idle
     - the APB access goes first, for one table cycle, then the fetch
   * - user table
     - an APB access during a list fetch
     - the fetch is never interrupted, and the access waits with ``pready``
       at 0 until the fetch has read its last word. A write therefore lands
       wholly before or wholly after any fetch
   * - user table
     - list requests from several partitions
     - one fetch at a time, round robin
   * - engine
     - covariance requests from all four partitions in one cycle
     - one at a time, round robin, and only while the engine is idle. The
       others wait with ``cov_ready`` at 0, each for at most three engine
       runs of about 257 cycles
   * - soft buffer
     - records from all four partitions in one cycle
     - one write a cycle, round robin, and never the same partition in two
       cycles running
   * - soft buffer
     - two records to one address in one slot
     - the later one overwrites the earlier
   * - east-edge stream
     - both parities ready to stream in one cycle
     - parity 0 first, and the other after it
   * - estimate store
     - a whitening write and a lane read or a transform access in one cycle
     - the whitening write is granted, and the other holds its request and
       is granted in a later cycle. The full priority is whitening writes,
       list writes, the transform, the lanes, so a lane read that meets a
       transform access waits as well. The sequencing keeps list writes from
       meeting whitening writes
   * - grid pair
     - ingest writing a slot and the transform reading a slot
     - never on one pair. Ingest writes only a pair that the transform has
       released, and holds ``grid_ready`` at 0 until then
   * - ``clk``-domain register or user table
     - an APB access while the ``clk`` domain is in reset
     - the access ends at once with ``pslverr`` 1 and changes nothing

The round-robin order is 0, 1, 2, 3, 0, starting from the partition after the
one served last. After reset, partition 0 is first.

Resets
------

``rst_n`` resets the ``clk`` domain of the top and of every partition, and
``presetn`` resets the ``pclk`` domain of the top. Each is synchronized in
its own domain, so either can be asserted at any time while the other domain
goes on working.

Entry latency
~~~~~~~~~~~~~

Count the rising edges of ``clk`` from the first one at which ``rst_n`` is
already low, with the synchronizer's setup time met. The first two edges load
the synchronizer, and the third loads the copy registers that feed the top's
logic and each partition, so the top's ``clk`` registers are cleared at the
fourth edge. The fourth edge also loads each partition's reset register at
its pin, and the fifth clears the partition's registers, its ready flop among
them. ``grid*_ready`` is therefore 0 from the fifth edge on, and no element
transfers at the sixth or a later edge. When ``rst_n`` falls within the setup
window of an edge, that edge may or may not count, so the latency is then one
edge longer.

No port accepts a transfer while the logic behind it is in reset:
``grid*_ready`` and ``soft_valid`` are 0, the links carry no valid, and an
APB access to a register or to the user table ends with ``pslverr`` 1.

Reset of the clk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` alone is asserted, the following happens.

* Every partition drops its slots in progress, its queued slots, any open
  list, covariance or whitening transfer and any record not yet taken.
* After the reset, each partition clears its covariance accumulators in 16
  cycles, during which it takes no bin. Once its carrier is enabled again it
  drops elements until the first element of a slot, and pulses
  ``stat_skipped`` if it dropped any.
* The engine, the link arbiter, the list scheduler, the soft buffers and the
  deadline timers return to idle.
* Every register returns to its reset value, so every carrier is disabled
  and must be configured again. The user table keeps its contents.
* The ``pclk`` side sees the reset through its own synchronizer, even with
  ``clk`` stopped. While it does, a new access ends at once with ``pslverr``
  1, and so does a pending access.

Note that a pending write that ends with ``pslverr`` 1 because of the reset may
still have been performed, if the ``clk`` side took it before the reset
reached it. Write it again after the reset.

When ``rst_n`` rises, the same count applies. The top's ``clk`` registers run
normally from the fourth edge and the partitions' from the fifth. Every
carrier is then disabled, so ``grid*_ready`` returns to 1 at the fifth edge and
the elements are dropped until software enables the carrier again. The ``pclk`` side clears its flag
two ``pclk`` edges after the rise, so an access whose setup phase falls within
those two ``pclk`` cycles still ends with ``pslverr`` 1, and later accesses are
performed.
The ``clk`` side takes a request only after it has seen the request low since
its own reset, so a request that is already high when the ``clk`` side leaves
reset is not performed and ends with ``pslverr`` 1.

``rst_n`` has no minimum width. A pulse that a ``clk`` edge samples low resets
the ``clk`` domain as above, even when it is too short for the ``pclk`` side
to see it (5 ns between two ``pclk`` edges, for example). An access that is
pending across such a pulse still ends, with ``pslverr`` 1, because the
``clk`` side answers the request that it finds high when it leaves reset.

Reset of the pclk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``presetn`` alone is asserted, the slave enters reset at the third
``pclk`` edge, after its own two-flop synchronizer. It returns to idle, and
``pready``, ``pslverr`` and ``irq`` go to 0, so no access completes while it is
in reset. An access in progress is dropped without an answer. If the ``clk``
side had already taken it, it is still performed. The registers, the user
table, the interrupt status and the whole ``clk`` domain are unaffected, so
the grid and soft-symbol streams go on.

When ``presetn`` rises, the slave leaves reset two ``pclk`` edges later. An
access whose setup phase the slave missed is taken in its access phase, so an
access that starts in the first cycle after the reset ends is answered
normally, although it may wait until the ``clk`` side has finished a dropped
access. The ``clk`` side keeps the address, data and command of an access
from the cycle in which it takes the request, and it raises no acknowledge
for a request that fell while it was performed. A new access therefore never
takes the answer of a dropped one, even when it starts while the ``clk`` side
is still waiting for the user table (up to about 140 ``clk`` cycles behind a
list fetch). ``irq`` returns if an enabled status bit is still set.

Scan
----

The partition has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
The top passes partition p's chains on bits 20p+19 to 20p, and uses bits 80
to 90 for its own ``clk`` chains and bit 91 for its ``pclk`` chain. Chains
shift while ``scan_en`` is 1, at 100 MHz on both clocks, and no chain is
longer than 1,000 flops. The scan flops have only an inverting output, so
each chain inverts at every flop. In the RTL the scan outputs are tied to 0,
and the chains are stitched after placement.
