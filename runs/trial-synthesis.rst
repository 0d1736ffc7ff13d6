Trial synthesis and the client count
====================================

The first synthesis ran the full design at 32 clients with the slow-corner
libraries in all three threshold voltages. It gave 240,947 cells, of which
56,676 were registers, and placed at 51,320 um2 with ``core_clk`` 148 ps short.
That is more than twice the plan's 120,000 cells for 32 clients and beyond the
about 110,000 cells that a whole sign-off run fits on this machine.

A second synthesis at 8 clients, from the same RTL, gave 116,844 cells
(flat). The difference gives the split.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Not scaling with clients
     - about 75,500
   * - Each client
     - about 5,200

The same run with the units kept apart, at 8 clients:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Lane FIFO (each of four)
     - 16,796
   * - Read path
     - 32,952
   * - Encoder
     - 16,712
   * - Registers and counters
     - 11,223
   * - Writer
     - 8,103
   * - Bank (each of eight)
     - 1,119
   * - Ingress
     - 3,637
   * - Lane launch (each of four)
     - 563

Kept apart the units add up to 151,240 cells, because flat synthesis shares
and removes logic across unit boundaries. The plan's 45,000 fixed cells was
low mainly because the lane FIFOs hold 64 blocks each (the reference model
shows underruns at 32) and because of the encoder's three 64-byte rotators.
Each client's cost is its read-ahead queue of 8 x 65 flops, its share of the
five-port queue read-out, its four counters and its context.

No client count in the accepted range of 8 to 40 comes near 85,000 placed
instances, so ``CLIENTS`` is set to 8, the nearest. The resynthesis at commit
5fe880f gives 116,773 cells and 128,062 placed instances plus 6,963 taps and
end caps. The target stays open. Runs that the review asked for with more
than eight clients (twenty small clients beside a 300G client, 32 clients
under partial load) are run at 8 clients.
