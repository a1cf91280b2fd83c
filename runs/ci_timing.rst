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
