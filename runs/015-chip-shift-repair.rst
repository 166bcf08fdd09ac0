015: shift mode repair, first pass
==================================

The outline of run 014 with the fixes it called for. The new shift stage
repaired setup under the shift constraints with cells free to shrink::

    [INFO RSZ-0051] Resized 1551 instances: 276 up, 0 up match, 1275 down, 0 VT
    route: placed: slow setup WNS -7.943 TNS -546.020, hold WNS -0.467 TNS -5.182 ns

At the 40 ns shift period nearly every path met, so the repair took area
back on the functional mode's paths. The repair on global routes brought
slow setup back to +0.120 ns, and the final stage ended at +0.001 ns with
5 router markers and 3 antenna violations. The shift stage's setup repair
now may neither remove buffers nor size cells down (run 016).
