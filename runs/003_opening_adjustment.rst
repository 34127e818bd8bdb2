Capacity cut in the openings
============================

To ease the middle openings (run 002), the global route got a region
adjustment in each opening beside a macro pair, Metal2 at 0.30 and Metal4 at
0.10, with the layer adjustments of placement elsewhere. The overflow against
the adjusted capacity grew instead, from 226 to 1,634 edges, and the edges in
the openings lost capacity (8 tracks became 6)::

    [INFO GRT-9010] 1634 gcell edges exceed the adjusted capacity by 3238 tracks; all have free tracks.
        comment: capacity:6 usage:15 congestion:9

Even a region adjustment of 0 cut capacity further (358 edges), so region
adjustments were dropped. A trial of global routes on the tree stage's database then compared
layer adjustments over the whole die:

=======================================================  ==========================
adjustments (Metal1, Metal2, Metal3, Metal4, Metal5)     edges over adjusted capacity
=======================================================  ==========================
0.80, 0.65, 0.50, 0.15, 0.15 (placement's)               200
0.80, 0.65, 0.50, 0.15, 0.15 with region cuts of 0       358
0.80, 0.50, 0.50, 0.10, 0.15                             13
0.80, 0.40, 0.50, 0.05, 0.15                             3
0.80, 0.30, 0.45, 0.05, 0.10                             1
0.80, 0.30, 0.45, 0.00, 0.10                             0
=======================================================  ==========================

The route stage now uses the last set, and placement keeps its own. Detailed
routing stayed clean (0 violations, 16 s), so the lower cut on Metal2 did not
hurt pin access. No soft blockage was needed at the channel mouths.
