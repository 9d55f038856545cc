R10: release runs
=================

With R8 and R9 passing from one clean ``make signoff``, the release bars ran
on commit d7455cb, the checkout of R8 and R9 with their records committed. No
design file changed between 24afd44 and d7455cb, so the build of R8 and R9
served as it was. Both configurations ran side by side at four jobs each
(``signoff run signoff/NAME.toml --release``, about 63 minutes):

    SIGNOFF PASS p2l_engine: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS p2l_engine_eco: 30 passed; not applicable: antenna, rebuilt,
      levels, faults

Against R8 and R9 the check ``record`` now compares, and passes 19 of 19
figures within its bounds in each configuration, since ``runs/signoff.csv``
holds both runs' figures. Nothing stood open. The commit tagged ``v1.0``
differs from d7455cb only in this record and the README.
