HEMERA-RTS interface
====================

This page describes what you see at the ports of ``hemera`` and of the range
slice ``hemera_slice``. The arithmetic behind the echo samples and the pulse
timing are in the specification (``doc/specification.rst``).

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

A motion word starts one pulse. It is accepted when the top is idle: no pulse
is reading the scatterer banks and the previous pulse's last phase lookup has
passed. At acceptance the top latches the pulse settings (K and SHIFT) that
the core holds. The pulse itself waits until every slice has a free bank,
then reads scatterers 0 to N-1, with N = min(count, 4096).

``motion_ready`` is low while ``rst_n`` is low and, after it rises, until the
core has the pulse settings and every slice has cleared its banks.

Echo port
---------

Each pulse gives one line of 512 samples, in range order, bin 0 first. Lines
leave in the order of their motion words. With ``echo_ready`` held high the
port sends slices 1 to 3 of a line without a gap. When you drop
``echo_ready``, the slices hold their outputs and their banks stay busy. A
pulse whose bank is still busy waits before its first read, and the top takes
no further motion word until that pulse has been read.

Control ring
------------

The ring carries frames of four bytes through the top's node (node 0) and
the nodes of slices 0 to 3 (nodes 1 to 4). A byte that enters on
``ring_in_*`` leaves on ``ring_out_*`` six ``ring_clk`` cycles later. The
frame format, the register maps and the settings transfers are given in the
specification, under Control ring.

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
