CI step times
=============

One run of ``make ci`` in a clean checkout with an empty build folder, 4 threads.

=====================  ======  ========
Step                   Result  Time (s)
=====================  ======  ========
bench-slice            pass    73
bench-top              FAIL    80
place-slice            pass    95
views-slice            pass    7
early-slice            pass    270
check-floorplan-slice  pass    5
place-top              pass    101
early-top              pass    256
check-floorplan-top    pass    1
Total                          888
=====================  ======  ========

The top was placed there with 4.05 um edge channels and no setup repair, the settings of top run 1.
bench-top failed only because the pending row for test=resets no longer matches a failure.

CI of commit 4255c25, from a clean clone with an empty build area, at four threads a lane: every step passed,
and the top's chain check was reported as a known miss, as signoff/pending lists it. The layout lane took
about 42 minutes (slice to GDS 381 s, top to GDS 318 s, early sign-off 303 s and 272 s, top chain flush
470 s), the function lane about 20 minutes (top mutants 714 s, slice mutants 275 s).
