Top clock tree and routing
==========================

The top was taken from its stitched database through the clock tree and
routing on the slice's views. The first trees were built on views of the
placed slice, the later runs on views of the routed slice.

Clock tree
----------

The stock tree builder took each slice's clock pin as a sink with the
slice's inner latency, and balanced the top's registers against it::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 356 delay buffers

The top's registers were then clocked at about 4.1 ns, far beyond the plan's
2.0 ns for port registers. The clock stage now takes the slices' clock pins
off the tree before it is built and hangs each of them afterwards on the
earliest tap within 400 um, through a buffer at the pin. The top's tree also
has its wires estimated on Metal5 and routed on Metal4 to TopMetal1, with
buffers every 250 um, because the stock wire estimate of 2.5 ohm/um and a
buffer every 100 um gave about 1.1 ns per millimetre across a die 3.3 mm
wide.

.. list-table::
   :header-rows: 1

   * - after the tree, slow corner
     - stock tree
     - this tree
   * - top registers, mean
     - about 4.1 ns
     - 1.79 ns
   * - latest top register
     - not recorded
     - 2.19 ns
   * - SRAM clock pins
     - 2.85 to 3.77 ns
     - 1.15 to 1.19 ns
   * - slice ``clk`` pins
     - balanced with the registers
     - 0.51 to 1.52 ns (first views) and 0.5 to 1.75 ns (routed views)
   * - setup, hold after repair
     - not recorded
     - +0.371 ns, -0.031 ns at the fast corner

The slice pins of the run on the placed slice's views read 2.2 to 3.2 ns,
because that view's ``clk`` pin carried the whole unbuffered clock net of the
placed slice. The routed slice's view has the root buffer beside the pin.

Bank channels
-------------

Hold repair after the tree put a delay cell at most SRAM inputs, and with the
plan's 60 um channels between the bank pairs the legalizer could not place
them (``DPL-0036``, 721 hold buffers). Legalization may now move cells up to
800 by 600 um at the top. The first global route then overflowed::

    Metal3          298727         78763           26.37%             2 /  0 / 23
    Metal5          577134         59228           10.26%             3 /  0 / 430
    Total          1570413        286746           18.26%             5 /  0 / 453

139 congested tiles lay in the upper bank channel, where the motion pins enter
beside the two banks' pins, and the rest at the east end of the lower one.
Antenna repair then failed to legalize its diodes there. The channels are now
150 um (the column had 668 um to spare), and Metal3 and Metal5 are held back
less (0.3 and 0.0 in place of 0.5 and 0.15). The next global route had no
overflow::

    Metal5          708086         27684            3.91%             0 /  0 /  0

Its repaired setup was -0.117 ns, below the -0.1 ns that detailed routing
required. The slice's global routes had read 0.33 ns worse than its extracted
routes, so the top's start was set to -0.2 ns. Two hold endpoints were left
at -0.43 ns (``u_pulse.offset`` into ``u_pipeline.bank_word_3``), which the
ECO stage repairs on the extracted database.
