Global route and the bitmap channels
====================================

Global routing was judged on the clock tree stage's database before any
detailed route was started. Overflow counts gcell edges over their adjusted
capacity (``GRT-9010``), and the routing stage stops on any. The tightest
area is the router's own estimate of how full detailed routing would find
the worst spot.

Paired bitmaps
--------------

The first floorplan placed the four 256x256 bitmap SRAMs in two pairs whose
pin edges faced one shared 12 um channel, as the reorder SRAMs are. With no
layer adjustment the global route closed, but the router warned::

   Tightest area (361.4, 133.4) (363.7, 135.7) um: 120% of what detailed routing can fill; 2.2% of the die is above 100%.

With the platform's usual adjustment of 0.25 on every layer, 100 edges stayed
over. Binning the congestion report by 20 um placed 67 of them at x 300 to
320 um and y 120 to 200 um, the shared channel between ``u_bitmap0`` and
``u_bitmap1``. Each bitmap has 523 signal pins on its M4 pin edge, so that
channel held 1,046 pins in 84 um of height.

Bitmaps facing west
-------------------

Each bitmap was turned to R0 with a channel of its own toward the allocator.
The overflow moved rather than went away (86 edges, 42 of them at x 320 to
340 um): buses to the eastern bitmaps now crossed the western ones, where M6
is the only horizontal layer above the SRAMs' M1 to M4 obstructions. The
adjustments were then set by layer from this map. M2 and M3 carry the pin
access in the channels and keep the most room for detailed routing (0.5 and
0.3), M4 and M5 take 0.25, and M6 and M7 take 0.1, since M6 is the only
horizontal way over the bitmap row. One edge stayed over::

   violation type: Horizontal congestion
       comment: capacity:5 usage:6 congestion:1
       bbox = (334.0200, 152.1900) - (334.5900, 152.7600) on Layer -

That edge lies in the channel west of ``u_bitmap2``. The floorplan had left
about 16 um free between the block state SRAM and the bitmap row, and the
macro plan now shares that room out among the four bitmap channels, which
grew from 12 um to 16.1 um.

Results
-------

================================== ========= ===================== ===========
Floorplan and adjustment           Overflow  Tightest area         Above 100%
================================== ========= ===================== ===========
Paired bitmaps, none               0         120%                  2.2% of die
Paired bitmaps, 0.25 on all        100       103%                  0.1% of die
West-facing bitmaps, 0.25 on all   86        105%                  0.1% of die
West-facing, by layer              1         119%                  1.5% of die
Wider bitmap channels, by layer    0         119%                  1.4% of die
================================== ========= ===================== ===========

The last floorplan routed in detail with no violation after five
optimization iterations (37 s on 8 threads), and again with none once the
rows were filled. Placed setup at SS went from +31.7 ps to +25.0 ps with the
new SRAM positions, and the clock tree stage then reached +41.4 ps.

Not checked
-----------

Detailed routing was not run on the paired-bitmap floorplan, so whether its
120% spot would have routed clean is not known.
