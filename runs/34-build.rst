Run 34: make signoff from a clean checkout (in progress)
=========================================================

Run 34 is ``make signoff`` in a fresh clone of main with ``build/`` linked
to an empty folder, on the flow with the mended tile views and the ECO
stages' new reading order. It had not finished when this record was
written; what follows is what ran.

Tile
----

``make tile-final`` of ca83487 built the tile up to its finished
database (09:33 to 11:03, 8 threads). Its parasitics equal run 31's but
for the date line, so the tile repeats exactly. ``make signoff`` at each
later commit kept those stages by their stamps, since their inputs did
not change, and ran the tile's ECO stage again::

    commit    ECO stage                                    result
    236f11a   margin 12 ps, 284 nets rerouted              routed -4.86 ps at SS (sign-off run of it: setup -4.9 ps, every other check passed)
    1acae09   margin 25 ps, flavour swaps not rerouted     stopped in setup repair on RSZ-0074
    88b63df   margin 25 ps, sizing and pin swaps only      routed -0.52 ps at SS, hold +7.06 ps

At 88b63df setup repair reached +25.0 ps on its estimate, with 475 cells
resized (112 up, 363 to another threshold voltage) and 28 pin swaps, and
182 nets were routed again (2,562 violations to 0). After routing one
endpoint misses, ``loop.s3_difference[127]`` at -0.52 ps (the next
+1.96 ps), so the routed nets beside the changed ones still cost up to
25 ps on the subtractor's paths. A session of the routed tile in
sign-off's order reads the stage's figure to the digit. The tile has not
been signed off in this run.

Top
---

The tile's views were written from that database (the derates add 9.2 to
50.6 ps to the constraints), and the top's synthesis started at 14:26.
The top's flow, its ECO stage, the sign-off runs and the own checks had
not run when this record was written.
