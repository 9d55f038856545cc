R15: release bars of release 1.1, not completed
===============================================

The release bars (``signoff run signoff/NAME.toml --release`` on both
configurations, side by side at six jobs each) were started on commit f94456e,
the checkout of R12 and R14 with their record committed, and were stopped
after about 20 minutes of check time to land the release. Up to then every
check that had ended passed, on both configurations (lock, design, size,
structure, equiv, electrical, parasitics, slack, corners, crossings, grid).
No verdict was reached, so release 1.1 has no release-bar run. The
configuration ``p2l_engine_eco`` would not pass them in any case while its
frozen check stands as a ``tool:`` row in ``signoff/pending``.
