CI on a clean clone
===================

``.ci/run`` on a fresh clone of commit ``6e2fb7e``, with an empty ``HOME`` and
no environment but ``PATH``. It ended with exit 0 after 11 min 4 s of wall
time (``make -j3 ci``). The lock check reads N/A in a clone that has no locked
copy beside it.

Function checks (``signoff run ... --only lock,design,bench,mutants``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        13 of 13 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 344 s

The mutant draw is the same as in ``tb/README.rst`` (nine survivors).

Layout checks on the placed design (same placement as ``runs/07``):

.. code-block:: text

   OPEN floorplan.utilization: cells 2.652 mm2 over rows 3.009 mm2 is 88.2%, target 62% within 5 points (listed in signoff/pending)
   PASS build/flow/check_floorplan.log: 53 items, 0 failing and not listed
   PASS build/flow/reports/3_place.timing: 4 items, 0 failing and not listed
   PASS  exceptions   3 of 3 items passed, 172 s
   PASS  constrained  33 of 33 items passed, 174 s
   PASS  sdc          39 of 39 items passed, 176 s
   (equivalence) PASS, 3_place.def equal to the RTL, 151 s of proof

The placed timing repeated ``runs/07`` exactly at 4 threads: setup WNS +0.276
ns in ``func`` and ``mbist``, hold +0.049 ns. Not run in CI: the clock tree,
routing, coverage, gate-level simulation and the rest of sign-off.
