Interface
=========

Valemount-JTOK (top module ``jtok``) has two core-clock streams on its south
edge, a byte-wide register ring on its north edge, and scan ports. Every port
of the two streams and of the ring is registered at the pins. All figures in
this document are exact unless marked otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk`` at the pin.
   * - ``ring_clk``
     - in
     - Ring clock, 50 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous to ``ring_clk`` at the pin.
   * - ``in_valid``
     - in
     - Input beat valid.
   * - ``in_ready``
     - out
     - Input beat accepted when ``in_valid`` and ``in_ready`` are both high at a rising ``clk`` edge.
   * - ``in_data[255:0]``
     - in
     - 32 bytes of JSON text. Byte ``i`` is ``in_data[8*i+7:8*i]``; byte 0 comes first in the stream.
   * - ``in_last``
     - in
     - The beat is the last of its stream.
   * - ``in_count[4:0]``
     - in
     - Valid bytes of a last beat, bytes 0 to ``in_count``-1; 0 means 32. Ignored when ``in_last`` is low.
   * - ``out_valid``
     - out
     - Output word valid.
   * - ``out_ready``
     - in
     - Output word taken when ``out_valid`` and ``out_ready`` are both high at a rising ``clk`` edge.
   * - ``out_data[255:0]``
     - out
     - Eight tape entries. Entry ``j`` is ``out_data[32*j+31:32*j]``; entry 0 comes first.
   * - ``ring_in_valid``
     - in
     - Ring byte valid, sampled on ``ring_clk``.
   * - ``ring_in_data[7:0]``
     - in
     - Ring byte.
   * - ``ring_out_valid``
     - out
     - Ring byte valid, on ``ring_clk``.
   * - ``ring_out_data[7:0]``
     - out
     - Ring byte.
   * - ``scan_en``
     - in
     - Scan shift enable. Low in functional operation.
   * - ``scan_in[46:0]``
     - in
     - Scan chain inputs. Bits 0 to 3, 45 and 46 are the top's own chains on ``clk``, bit 4 its chain on ``ring_clk``, and bits 5 + 5t to 9 + 5t the chains of tile t, of which the last is on ``ring_clk``.
   * - ``scan_out[46:0]``
     - out
     - Scan chain outputs, low in the RTL, where the chains are not yet stitched.

Input stream
------------

The input is a sequence of streams. A stream is JSON text, values separated by
whitespace (newline-delimited JSON is the usual case), and ends with a beat
that has ``in_last`` high. The beat after it starts a new stream at offset 0
with every parse state cleared. Every beat but the last of a stream carries 32
valid bytes. In the last beat, bytes from ``in_count`` on are replaced by
spaces (0x20) before parsing, so they never produce an entry.

``in_ready`` is a register. It can fall while ``in_valid`` is high and can rise
while ``in_valid`` is low. ``in_valid`` may be high or low in any cycle.
``in_data``, ``in_last`` and ``in_count`` may change in any cycle, and the
block takes them at the edge that accepts the beat. A beat that was
presented with ``in_valid`` high and not yet accepted may be withdrawn; the
block does not require the AXI-style rule that valid is held until ready.

In steady state, within a stream, ``in_ready`` stays high and one beat is
accepted every cycle, as long as the output is not held back and the text has
at most one token per ``LANE_BYTES`` bytes on average (see the plan,
Throughput).

Tokens
------

The block finds the tokens of JSON text without validating it. Bytes are put in
four classes by value:

.. list-table::
   :header-rows: 1

   * - Class
     - Bytes
   * - whitespace
     - 0x20, 0x09, 0x0A, 0x0D
   * - structural
     - ``{`` ``}`` ``[`` ``]`` ``:`` ``,``
   * - quote
     - ``"``
   * - other
     - every other byte value, backslash included

A byte is escaped when it follows an odd-length run of backslashes, counted
back from the byte before it; the run stops at the first byte that is not a
backslash or at the start of the stream. Escaping does not depend on whether a
byte lies inside a string. An unescaped quote starts or ends a string. A stream
starts outside a string.

Each of these produces one entry, in stream order:

- every unescaped quote, inside or outside a string (both the opening and the
  closing quote of a string);
- every structural byte outside a string;
- the first byte of a scalar: a byte of class other, outside a string, whose
  previous byte in the stream is not of class other. The first byte of a stream
  counts as following whitespace.

Escaped quotes have class quote for the scalar rule, so they never start a
scalar and never continue one.

Depth starts at 0 for each stream. ``{`` and ``[`` outside a string add one to
the depth and their entry carries the depth after the change; ``}`` and ``]``
carry the depth before the change and then subtract one. Every other entry
carries the current depth. So a bracket pair has equal depths, and the members
of a top-level object have depth 1.

Tape entries
------------

Every entry is 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - ``kind``
   * - 27:20
     - ``depth``, the low 8 bits of the depth (two's complement when negative)
   * - 19:0
     - ``offset``, the low 20 bits of the byte's offset in its stream

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Entry
   * - 0x0
     - empty slot (padding); every other field is 0
   * - 0x1
     - ``{``
   * - 0x2
     - ``}``
   * - 0x3
     - ``[``
   * - 0x4
     - ``]``
   * - 0x5
     - ``:``
   * - 0x6
     - ``,``
   * - 0x7
     - unescaped quote
   * - 0x8
     - first byte of a scalar
   * - 0x9 to 0xD
     - not used
   * - 0xE
     - upper offset: ``depth`` is 0 and ``offset`` holds bits 39:20 of the offset of the next byte
   * - 0xF
     - end of stream: ``depth`` holds the final depth, ``offset[19:4]`` is 0 and ``offset[3:0]`` holds the error flags

An upper-offset entry stands in front of the entries of each chunk whose
stream offset is a non-zero multiple of 2^20 (chunk index a multiple of 8192),
whether or not that chunk has entries. The end entry follows the last entry of
each stream.

.. list-table:: Error flags of the end entry
   :header-rows: 1

   * - Bit
     - Set when
   * - 0
     - the depth fell below 0 at some point in the stream
   * - 1
     - the depth rose above 255 at some point in the stream
   * - 2
     - the final depth is not 0
   * - 3
     - the stream ends inside a string

The depth is kept as a 16-bit two's complement count for each stream, so the
flags are exact for streams whose depth stays within -32768 to 32767.

Output stream
-------------

``out_data`` carries entries in tape order, eight per word, filled from entry
0. Entry slots that carry kind 0 are padding and must be skipped by the
consumer. Padding only ever follows the entries of a word, never precedes one,
so a word is a prefix of real entries followed by empty slots.

A word is sent with padding only when the realigner cannot form a full word
and its oldest entry has already waited one cycle there, so that a sparse
chunk is never held behind the chunks that follow it.

``out_valid`` is a register. Once high it stays high, with ``out_data``
unchanged, until the word is taken. ``out_ready`` may change in any cycle.
``out_ready`` low for any number of cycles loses no entry; the block stops
accepting input once its buffers fill and resumes when the output drains.

Latency bound. With ``out_ready`` high, and no BIST run, the first entry of a
chunk is in a word at ``out_data`` with ``out_valid`` high at most eight cycles
after the tile registers the chunk's result at its port, provided the previous
chunk's last entry was already sent. The planned pipeline takes six cycles.

At the ports, under the same conditions, with the window's tile holding no
other chunk and no SRAM port conflict, the first entry of a window of ``n``
beats is at ``out_data`` at most ``22 + n + ceil(32n / LANE_BYTES)`` cycles
after the window's last beat is accepted, plus the stall cycles of the tile's
lanes. A full window without stalls thus takes at most 48 cycles. The last
beat is in the tile's chunk buffer at most ``6 + n`` cycles after it is
accepted, the tile registers the result at most ``ceil(32n / LANE_BYTES) + 8``
cycles later, and the eight cycles of the bound above follow. The planned
pipeline takes two cycles fewer.

Register ring
-------------

The ring is a byte-wide chain on ``ring_clk``: the input pins, then node 0 (the
top), then the tiles in the order 6, 4, 2, 0, 1, 3, 5, 7 (nodes 1 to 8), then
the output pins. Each node and each pin register delays a byte by one
``ring_clk`` cycle, so a byte leaves ``ring_out`` 11 cycles after it entered.
``ring_in_valid`` may be low between bytes; low bytes are passed as gaps and
never counted.

A frame is six valid bytes. Every node counts valid bytes modulo six from the
end of the ring reset, so the host must keep frames whole.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:4
     - ``node``: the number of nodes still to pass before the target
   * - 0
     - 3
     - ``write``: 1 for a write, 0 for a read
   * - 0
     - 2
     - ``taken``: set by the target node
   * - 0
     - 1
     - ``not_ready``: set by the target node when a read of core status finds no valid snapshot
   * - 0
     - 0
     - 0
   * - 1
     - 7:0
     - register address
   * - 2 to 5
     - 7:0
     - data, least significant byte first

Each node that receives byte 0 with ``node`` = 0 is the target. Every node
passes byte 0 on with ``node`` decremented by one (modulo 16), so a frame with
``node`` above 8 is taken by no node and returns with ``taken`` = 0 and
``node`` reduced by 9.

The target sets ``taken``. For a read it replaces bytes 2 to 5 with the
register's value. For a write it passes the data unchanged and writes the
register after byte 5. A read of an address that the node does not have
returns 0 with ``taken`` set; a write to it, or to a read-only register, is
ignored. While the node has no valid snapshot, every read that it takes returns
``not_ready`` set, because byte 0 leaves the node before the address arrives.
Such a read still returns ``ID`` and ``SCRATCH``, and returns 0 for a
core-status register.

Core status reaches the ring as a snapshot. Each node samples its core status
continuously through a request and acknowledge handshake, so a read returns a
value taken at most 12 ``ring_clk`` cycles before the read's byte 1 reaches
the node. After a core reset, a read whose byte 0 reaches the node from 5
``ring_clk`` cycles after ``rst_n`` falls until 2 cycles after it rises
returns ``not_ready``, and one from 15 cycles after the rise returns status.
After a ring reset, reads return ``not_ready`` until one ``ring_clk`` cycle
after the node leaves reset (r4 for node 0 and r5 for the tiles' nodes, see
Resets), and return status from 12 cycles after that. A read whose byte 0
reaches the node 5 or more ``ring_clk`` cycles after ``rst_n`` falls, or after
``ring_rst_n`` rises, returns status only from a snapshot taken after that
reset ended; until the node holds such a snapshot, the read returns
``not_ready``. The ``ring_clk`` cycle
counts of this section and of Resets hold with ``clk`` at 1.0 GHz and
``ring_clk`` periods of 19 to 21 ns.

.. list-table:: Node 0 (top) registers
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x4A544B31
   * - 0x01
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0, ring domain
   * - 0x02
     - ``BIST_CTRL``
     - W
     - Writing 1 to bit 0 requests a BIST run. Reads return 0.
   * - 0x03
     - ``BIST_STATUS``
     - R, core
     - [0] running; [1] done, a run has ended since the core reset; [2] refused, the last request was refused; [3] pass, the last run ended with no failure; [13:4] fail bits of ``u_stage0``, ``u_stage1``, ``u_tape0`` to ``u_tape7`` (bit 4 is ``u_stage0``); others 0. ``pass`` and the fail bits keep the result of the last run that ended, also while a later run is under way.
   * - 0x04
     - ``CORE_STATUS``
     - R, core
     - [0] idle, as BIST defines it; [7:4] error flags of the last stream whose end entry has been taken at the output; others 0
   * - 0x05
     - ``STREAMS``
     - R, core
     - streams whose end entry has been taken at the output since the core reset, wraps
   * - 0x06
     - ``BEATS``
     - R, core
     - input beats accepted since the core reset, wraps

.. list-table:: Nodes 1 to 8 (tiles) registers
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x4A54540B
   * - 0x01
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0, ring domain
   * - 0x02
     - ``STATUS``
     - R, core
     - [1:0] bit ``b`` set while chunk buffer ``b`` holds a whole chunk that the lanes have not finished fetching; [2] parsing; [5:3] write-queue words; others 0
   * - 0x03
     - ``CHUNKS``
     - R, core
     - chunks whose result the tile has sent since the core reset, wraps
   * - 0x04
     - ``STALLS``
     - R, core
     - cycles since the core reset in which the lanes stalled, wraps. The lanes stall while the write queue cannot take a word, and at a chunk's end while the previous chunk's words are not all written.

Memory BIST
-----------

A write of 1 to ``BIST_CTRL`` bit 0 sends one start request to the core.
Once the request has crossed into the core, ``in_ready`` falls, and the core
checks that it is idle in the first cycle with ``in_ready`` low. Idle means
that the input register, staging, the dealer, every tile, every tape buffer,
the merge, the realigner and the output registers hold nothing in that cycle.
A beat accepted at the edge where ``in_ready`` falls is then in the input
register and makes the request refused, while an output word taken at that
edge is no longer held. If the core is idle, BIST runs and ``in_ready`` stays
low until it ends. Otherwise the request is refused, ``refused`` is set,
``in_ready`` rises again after exactly three cycles low, and traffic continues
unchanged. A request that arrives while BIST runs is refused.

BIST tests all ten macros in parallel with March C- (write 0 up; read 0 write 1
up; read 1 write 0 up; read 0 write 1 down; read 1 write 0 down; read 0 down),
with each word all zeros or all ones. A run takes 640 macro cycles plus at
most 16 cycles of pipeline. While it runs, ``in_ready`` and ``out_valid`` are
low. When it ends, ``running`` falls and ``done``, ``pass`` and the fail bits
are set. BIST leaves every macro's contents undefined and every tape buffer
free; the parse state is unchanged because the core was idle.

Resets
------

Both resets are asynchronous at the pin and pass through a three-stage
synchronizer in their own clock. Call the rising clock edges after the pin
falls e1, e2, e3, ... and after it rises r1, r2, r3, ...; because the pin is
asynchronous, each can be one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Event
     - Core reset (``rst_n``, edges of ``clk``)
   * - e3
     - ``in_ready`` and ``out_valid`` are low after this edge. A beat can still be accepted at e3 itself; it is discarded by the reset. No beat is accepted and no word is offered after e3.
   * - e4
     - The top's logic is in reset.
   * - e5
     - Every tile's logic is in reset (one distribution stage later; the tile's clock gate opens for it in the same cycle).
   * - r4
     - The top's logic leaves reset: r4 is its first normal edge. ``in_ready`` rises at r4, so a waiting beat is accepted at r5.
   * - r5
     - Tiles leave reset: r5 is their first normal edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Event
     - Ring reset (``ring_rst_n``, edges of ``ring_clk``)
   * - e3
     - ``ring_out_valid`` is low after this edge. A ``ring_in`` byte sampled at e3 or later is dropped.
   * - e4
     - Node 0 is in reset; the tiles' nodes from e5.
   * - r4
     - ``ring_in`` bytes are taken from r4 on. Node 0 leaves reset at r4 and the tiles' nodes at r5.

Minimum lengths. ``rst_n`` must stay low for at least 8 ``clk`` cycles and at
least 3 ``ring_clk`` cycles, so that the ring side sees every core reset.
``ring_rst_n`` must stay low for at least 6 ``ring_clk`` cycles. Either reset
may be applied alone or with the other, at any time.

A core reset alone discards every stream in flight, all entries not yet taken
at the output, and the BIST state; the source must start a new stream after
it. The ring keeps running and ring-domain registers keep their values. Core
status reads return ``not_ready`` and, after it, only status from after the
reset, as given in Register ring. A ``BIST_CTRL``
write whose byte 5 passes node 0 while ``rst_n`` is low is dropped, one at the
first ``ring_clk`` edge after ``rst_n`` rises may be dropped, and a later one
is executed.

A ring reset alone clears every ring-domain register and any frame in the
ring. The core keeps parsing without a lost or changed entry. A BIST request
that is in flight when the ring reset asserts is either executed once or
dropped; it is never repeated, and no request is ever created by a reset of
either domain.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Ring write and core update of one register
     - Cannot occur: every writable register is ring-domain only, and every core-domain register is read-only to the ring.
   * - BIST request and traffic
     - The request is refused (``refused`` set) unless nothing is held in the first cycle with ``in_ready`` low after the request. Traffic is never disturbed.
   * - BIST request while BIST runs
     - Refused.
   * - Tape read and tape write on one tape SRAM
     - The read goes first; the write waits in the tile's queue.
   * - Staging write and staging read on one staging SRAM
     - The write goes first; the read waits one cycle, then the two sides alternate.
   * - ``out_ready`` low
     - Entries wait in the output skid buffer and realigner, then the merge stops reading, tiles stop after their tape buffers fill, and ``in_ready`` falls once staging is full. No entry is lost.
   * - ``in_valid`` low
     - The entries of every window whose fourth beat, or whose stream's last beat, has been accepted are sent with no further input. A partial window waits in staging for its remaining beats.
