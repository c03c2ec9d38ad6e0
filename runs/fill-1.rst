fill-1: fill of the change level's GDS
======================================

The 684 dropped squares of 08c6b71 and eco1-1 come from an older change DEF.
build/eco1/views still holds the GDS of 00:18, made from a DEF with four more
nets (``_..._p_odb__dbNet``), each holding only a spare AND gate's output, the
fault of attempt 3. That DEF, streamed and filled again with today's scripts
and base, drops 84, 112, 205 and 283 squares on Metal2 to Metal5 and equals
that GDS record for record, dates aside. The DEF of attempt 5 gives 784.

The build of main and the clean build of signoff-10 write the same records
in every GDS of the chain (streamed, top-metal fill, base fill, change). Only
the dates in BGNLIB and BGNSTR differ, which is why their md5 sums differ.
The base fill with 1, 2 and 4 threads also gives the same records.
flow/gds.py, flow/fill.py and eco/fill.py now write no dates, and two builds
from the same inputs give the same bytes.

The change's GDS had also lost most of the top-metal fill. eco/fill.py placed
each fill instance of the base once, but the kit's filler places its two fill
cells as arrays, so 240 of 53,649 squares came over. Sign-off density gave
TopMetal1 31.46% and TopMetal2 26.59%, against the base's 52.83% and 47.11%,
and the frozen check, which compares DEFs, could not see it. Each instance
now keeps its array, and each fill cell is copied once.

.. code-block:: text

   build                dropped M2 M3 M4 M5     TopMetal1 TopMetal2 fill   cells
   signoff-10           101 112 234 337 (784)   73        167              514
   fixed, two builds    101 112 234 337 (784)   27,317    26,332           276
   base                 -                       27,317    26,332           276

Not run: sign-off of the fixed GDS (DRC, density, LVS), and readers other
than KLayout on GDS without dates. The kit's filler still dates its own
output, which the base fill reads but does not copy.
