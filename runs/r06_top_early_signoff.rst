===============================================================================
r06 Top Early Sign-off
===============================================================================

1. Run
======

The early run of sign-off judged the top's constraints in every mode on the
placed top, with the channel by its slow, typical and fast views::

    signoff run signoff/tmrx.toml --early build/tmrx/placed.odb --out build/signoff-early-top

2. Result
=========

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  26 of 26 items passed, 34 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_host_n
    PASS  sdc          32 of 32 items passed, 34 s
    PASS  exceptions   3 of 3 items passed, 34 s
    figures: timed_endpoints=15194 exceptions=25 excepted_endpoints=836 max_delays_ns=90.771
    SIGNOFF PARTIAL tmrx (not signed off): 4 passed

The crossing check, run alone on the placed top with the crossings of the
clock switch, the apply and the snapshot listed, passed 9 of 9 items. Paths
inside the channels are not seen at this level.
