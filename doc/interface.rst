HEMERA-RTS interface
====================

This page describes what you see at the ports of ``hemera`` and of the range
slice ``hemera_slice``. The arithmetic behind the echo samples and the pulse
timing are in the HEMERA-RTS specification.

Top-level ports
---------------

Every output of ``hemera`` comes straight from a flip-flop, and every input
goes straight into one. A transfer on a valid/ready port takes place in a
cycle of ``clk`` in which both are high. Ready never depends on valid in the
same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - control ring clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1, 1
     - ``clk``
     - scatterer and table load handshake
   * - ``load_data``
     - in
     - 32
     - ``clk``
     - one load beat
   * - ``motion_valid``, ``motion_ready``
     - in, out
     - 1, 1
     - ``clk``
     - motion word handshake, one word per pulse
   * - ``motion_data``
     - in
     - 64
     - ``clk``
     - aspect, range offset, count
   * - ``echo_valid``, ``echo_ready``
     - out, in
     - 1, 1
     - ``clk``
     - echo sample handshake
   * - ``echo_data``
     - out
     - 32
     - ``clk``
     - echo sample, I in [15:0], Q in [31:16]
   * - ``ring_in_data``, ``ring_in_start``
     - in
     - 8, 1
     - ``ring_clk``
     - control ring input byte and frame start
   * - ``ring_out_data``, ``ring_out_start``
     - out
     - 8, 1
     - ``ring_clk``
     - control ring output byte and frame start
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``clk``
     - scan shift enable, test mode (clock gates open, reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - ``clk`` (even), ``ring_clk`` (odd)
     - scan chains; 0 and 1 are the top's, 2+2k and 3+2k slice k's

Port timing
~~~~~~~~~~~

Budgets are the delay outside the chip, counted from the clock edge at our
clock pin with our insertion delay included.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output budget
   * - scatterer load
     - west
     - 4.0 ns
   * - motion word
     - west
     - 5.0 ns
   * - echo output, data and ready
     - east
     - 6.5 ns
   * - control ring
     - south
     - 18 ns on ``ring_clk``

Load port
---------

A beat's meaning depends on the load set, which you move to the core with
LOAD_APPLY (see Registers). With the target set to the scatterer banks, beat 0
of a scatterer carries x and y and beat 1 carries amplitude and start phase.
The scatterer is written when beat 1 is accepted, at the current address,
which then advances by one and wraps from 4,095 to 0. With the target set to
the table, each beat is one table word, and the address wraps from 255 to 0.
LOAD_APPLY sets the target and the address and makes the next beat a beat 0.
Any other apply, and a ring reset, leaves a load in progress as it is.

``load_ready`` is low:

- while ``rst_n`` is low, and after it rises until the core has received the
  pulse settings from the ring and every slice has cleared its banks,
- from the acceptance of a motion word until the top has sent that pulse's end
  token to the slices.

Motion port
-----------

A motion word starts one pulse. It is accepted when the top is idle and at
most one earlier line is still to leave the slices: no pulse is reading the
scatterer banks, the previous pulse's last phase lookup has passed, and the
last sample of the line two pulses back has left slice 3. At acceptance the
top latches the pulse settings (K and SHIFT) that the core holds. The pulse
itself waits until every slice has a free bank, then reads scatterers 0 to
N-1, with N = min(count, 4096). With ``echo_ready`` held high, the first echo
sample of a pulse leaves within 4,400 cycles of its motion word, and motion
words offered back to back are accepted at most 4,400 cycles apart, whatever
their scatterer counts (specification, Bank timing and period).

``motion_ready`` is low while ``rst_n`` is low and, after it rises, until the
core has the pulse settings and every slice has cleared its banks.

Echo port
---------

Each pulse gives one line of 512 samples, in range order, bin 0 first. Lines
leave in the order of their motion words. With ``echo_ready`` held high the
port sends slices 1 to 3 of a line without a gap. When you drop
``echo_ready``, the slices hold their outputs and their banks stay busy, and
the top takes no motion word while two earlier lines are still to leave.

Once ``echo_valid`` is high, it stays high and ``echo_data`` stays unchanged
until the sample is taken. While ``echo_valid`` is low, ``echo_data`` holds the
last sample, and it reads 0 after a core reset until the first sample.

Control ring
------------

The ring is an 8-bit register path on ``ring_clk`` with a frame start bit. It
runs from ``ring_in_*`` through the top's node (node 0) and the nodes of
slices 0 to 3 (nodes 1 to 4), then through one register in the top to
``ring_out_*``. Each node is one register stage, so a byte leaves six cycles
after it enters. A frame is four bytes, the first marked by the start bit.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0, header
     - [7] write (1) or read (0), [6:3] zero, [2:0] node
   * - 1
     - register address
   * - 2
     - write data, or for a read the data that the node puts in
   * - 3, status
     - [1:0] outcome, set by the addressed node, [7:2] passed as sent

A node serves a frame whose node field is its own and whose address it
implements, which is an address in its register table below. A write stores
byte 2. A read replaces byte 2 with the register's value. A write to a field
ignores the bits above its width, and a read returns them as 0. An apply is
served only when it starts a transfer. While that node's previous transfer of
the same kind is still pending, the frame passes unserved and you repeat it. A
write to STATUS passes unserved, and a read of an apply address is served and
returns 0. A frame to an address that its node does not implement is never
served, and a frame whose node field is 5 to 7 reaches no node and passes
unchanged. Bytes outside a frame pass unchanged. Drive the first byte of a
frame after the third rising edge of ``ring_clk`` that follows the rise of
``ring_rst_n``.

Status byte
~~~~~~~~~~~

Byte 3 tells you what became of the frame. The node that the frame names
sets at most one of bits [1:0] and never clears a bit, so a bit that arrives
set leaves set. Send the byte with bits [1:0] clear.

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
     - set by
   * - [0]
     - served
     - the node that performed the read or write
   * - [1]
     - address not implemented at the addressed node (from release 2.1)
     - the node named by a node field of 0 to 4, when it does not implement
       the address in byte 1
   * - [7:2]
     - none
     - no node, they pass as sent

From release 2.1, a node that does not implement the address of a frame to
its own node field sets bit [1] and leaves bit [0] clear, while bytes 0 to 2
and bits [7:2] pass as sent. In releases 1.0 to 2.0, bit [1] passes as sent,
like bits [7:2], and such a frame comes back unchanged. The mark depends only
on the node field and the address, so a read or write of 0x0D at a slice node
is marked, because REVISION exists only at node 0.

Each frame comes back as follows when it is sent with bits [1:0] clear.

.. list-table::
   :header-rows: 1

   * - frame
     - byte 2 on return
     - bit [0]
     - bit [1], from release 2.1
   * - read of an implemented address
     - the register's value, 0 at an apply address
     - 1
     - 0
   * - write to a read/write register
     - as sent, and stored
     - 1
     - 0
   * - apply that starts a transfer
     - as sent
     - 1
     - 0
   * - apply while its transfer is pending
     - as sent
     - 0
     - 0
   * - write to STATUS, or to REVISION at node 0
     - as sent
     - 0
     - 0
   * - read or write of an address that node 0 to 4 does not implement
     - as sent
     - 0
     - 1
   * - any frame with a node field of 5 to 7
     - as sent
     - 0
     - 0

From release 2.1 you can tell a wrong address from a busy node. A frame that
comes back with bit [1] set names an address that its node does not
implement, and sending it again gives the same result. A frame with both bits
clear and a node field of 0 to 4 reached an existing register that refused
the access. If it is an apply, its transfer was still pending, so repeat it
(STATUS of that node shows when the transfer has ended). If it is a write to
STATUS or REVISION, it has no effect, and repeating it changes nothing. In
releases 1.0 to 2.0 all of these frames come back alike, and only the address
that you sent tells them apart.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - function
   * - 0x00
     - K0
     - read/write
     - 0x00
     - K[7:0]
   * - 0x01
     - K1
     - read/write
     - 0x00
     - K[15:8]
   * - 0x02
     - K2
     - read/write
     - 0x00
     - K[23:16]
   * - 0x03
     - SHIFT
     - read/write
     - 0x0F
     - [4:0] output shift S
   * - 0x04
     - PULSE_APPLY
     - write
     -
     - moves K and SHIFT to the core as one set
   * - 0x08
     - LOAD_TARGET
     - read/write
     - 0x00
     - [0] 0 for the scatterer banks, 1 for the table
   * - 0x09
     - LOAD_ADDR0
     - read/write
     - 0x00
     - start address [7:0]
   * - 0x0A
     - LOAD_ADDR1
     - read/write
     - 0x00
     - start address [11:8] in [3:0]
   * - 0x0B
     - LOAD_APPLY
     - write
     -
     - moves target and start address to the load, which restarts there
   * - 0x0C
     - STATUS
     - read
     -
     - [0] pulse set pending, [1] load set pending, [2] core ready: out of
       core reset, with the pulse settings received and the slice banks
       swept. It stays 1 until the next core reset.
   * - 0x0D
     - REVISION
     - read
     - the release's value (table below)
     - release number, [7:4] major and [3:0] minor

Reads of an apply address return 0. A write to REVISION passes unserved, as
one to STATUS does. REVISION's value in each release:

.. list-table::
   :header-rows: 1

   * - release
     - read of 0x0D at node 0
   * - 1.0
     - no REVISION register: the read passes unchanged and unserved
   * - 1.1
     - 0x11
   * - 1.2
     - 0x12
   * - 2.0
     - 0x20
   * - 2.1
     - 0x21
   * - 2.2
     - 0x22
   * - 3.0
     - 0x30

The start address counts scatterers (0 to 4,095) or table words (0 to 255,
bits [7:0]).

Slice registers (node 1 + k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - function
   * - 0x00
     - TAP_INDEX
     - read/write
     - 0x00
     - [5:0] tap number, incremented by each served TAP_APPLY, from 63 to 0
   * - 0x01 to 0x04
     - TAP0 to TAP3
     - read/write
     - 0x00
     - tap word bytes: I[7:0], I[15:8], Q[7:0], Q[15:8]
   * - 0x05
     - TAP_APPLY
     - write
     -
     - moves TAP_INDEX and the tap word to the core
   * - 0x0C
     - STATUS
     - read
     -
     - [0] tap write pending

A slice's core writes a transferred tap into its tap SRAM only between lines,
before it starts the next convolution, so a line never mixes two chirps. The
tap apply stays pending until the tap is in the SRAM. A core reset in that
time can lose the tap, and STATUS then reads 0, so write it again. Whether it
is lost depends on whether the ring's request is still up when the core
leaves reset, and the core then takes the tap again. The tap is either written
whole at its own index or lost, and no other tap changes.

Settings transfer
~~~~~~~~~~~~~~~~~

An apply copies the staging registers into a holding register without a
reset and raises a request. The core samples the request through a two-flop
synchronizer, takes the held word, and answers with an acknowledge that the
ring samples the same way. The four-phase handshake ends when both are low
again, and the transfer is pending until then. The top runs one such
transfer for the pulse set {K, SHIFT} and one for the load set {target, start
address}. Each slice runs one for its tap writes.

The core keeps its copy of the pulse set, and the top latches it into the
pulse when it accepts a motion word. After a core reset the core raises a
request of its own through a synchronizer, and the ring answers with a
transfer of the last applied pulse set. After a ring reset the ring applies
its default pulse set. The load set moves only by LOAD_APPLY. A core reset
while a LOAD_APPLY is pending either loses it, so that the load starts at the
default target and address, or applies it once the core is out of reset.
Read STATUS and apply it again. From about four ``ring_clk`` cycles after
``rst_n`` falls until the core has taken the pulse set after its reset, node
0's STATUS bit [0] reads 1 and a PULSE_APPLY passes unserved.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - load against a pulse
     - the pulse wins: ``load_ready`` is low from the acceptance of a motion
       word until its end token has been sent
   * - motion word against a half-done scatterer load
     - the word is accepted; the scatterer is written when its second beat is
       accepted, after the pulse
   * - load beat and motion word accepted in the same cycle
     - the beat is written before any read of that pulse, the aspect's table
       read included
   * - pulse set transfer against a pulse
     - a pulse uses the set that the core held when its motion word was
       accepted
   * - tap write against a convolution
     - the tap is written before the next line starts
   * - several contributions on one bin
     - each is added in scatterer order, one per cycle, with saturation
   * - an apply while a transfer of its kind is pending
     - the frame passes unserved and, from release 2.1, unmarked, and you
       repeat it
   * - LOAD_APPLY during a load
     - the load restarts at the new target and address with beat 0

Slice ports
-----------

The slice is a hardened partition and is reached only through the top. Its
ports are listed here for integration.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - west
     - clocks and resets, as at the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - west
     - chain 0 on ``clk``, chain 1 on ``ring_clk``
   * - ``bcast_valid``, ``bcast_bin``, ``bcast_data``
     - in
     - 1, 9, 32
     - west
     - one contribution: bin, I in [15:0], Q in [31:16]
   * - ``bcast_end``
     - in
     - 1
     - west
     - end token of a pulse, with the output shift in ``bcast_data[4:0]``
   * - ``slice_ready``
     - out
     - 1
     - west
     - the bank for the next pulse is clear
   * - ``echo_valid``, ``echo_ready``, ``echo_data``
     - out, in, out
     - 1, 1, 32
     - east
     - the slice's 128 outputs of each line, in order
   * - ``ring_in_data``, ``ring_in_start``
     - in
     - 8, 1
     - west
     - ring from the previous node
   * - ``ring_out_data``, ``ring_out_start``
     - out
     - 8, 1
     - west
     - ring to the next node
   * - ``slice_id``
     - in
     - 2
     - west
     - tied to the slice's index by the top

The slice's port budgets count from the edge at its own clock pin and are
derived from the top's clock plan. The top launches the broadcast from
registers clocked about 1.0 ns after the slice pin and captures the echo
stream about 1.0 ns after it.

.. list-table::
   :header-rows: 1

   * - ports
     - input (min, max)
     - output (min, max)
   * - broadcast, ``echo_ready``, ``slice_id``
     - 0.3 ns, 2.5 ns
     -
   * - ``echo_valid``, ``echo_data``, ``slice_ready``
     -
     - -1.0 ns, 1.5 ns
   * - ring
     - 0.3 ns, 10 ns
     - -1.0 ns, 10 ns
