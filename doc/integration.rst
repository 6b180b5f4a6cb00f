TRG integration notes
=====================

``trg`` is delivered as a hardened block with its GDS, LEF, Liberty views at
the slow, typical and fast corners, the routed netlist, SPEF and the SDC of
each mode. This page lists what the chip integration must provide around
it.

Placement and neighbors
-----------------------

The block is a 4:1 strip, wide east to west. The fetch unit sits against the
north edge, where the ``fill_`` pins stand over the middle of the strip. The
display compositor sits against the south edge under the ``pix_`` pins. The
APB, clock, reset and scan pins are on the west edge. The block routes its
signals on met1 to met4 only, so the chip may route over it on met5 away from
the block's met5 straps.

Power
-----

The block's grid has met4 straps running north to south and met5 straps
running east to west. The chip grid feeds it at the strap ends on the die
boundary: met4 on the north and south edges and met5 on the west and east
edges. The static IR drop limit of 3% per rail is shared between the levels,
so the chip grid's own drop up to the block's boundary must be added to the
block's figure. The supplies are ``vccd1`` and ``vssd1``, the SRAM macros'
supply names.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous and need no phase relation. Port
budgets are counted from the mean clock arrival at the block's registers,
which the Liberty views state as the clock pins' insertion delay. Each reset
must be held low for at least 200 ns with both clocks running, and the fetch
unit must be reset together with ``rst_n``.

Test
----

``scan_mode`` is held at 1 through scan load, capture and unload, and
``scan_en`` at 1 during shift only. The nine chains run from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``pclk``. Shift runs at 25 MHz on both clocks.
