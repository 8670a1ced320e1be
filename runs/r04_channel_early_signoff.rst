===============================================================================
r04 Channel Early Sign-off
===============================================================================

1. Run
======

The early run of sign-off judges the constraints of every mode on the placed
channel, with ideal clocks and no parasitics::

    signoff run signoff/tmrx_channel.toml --early build/tmrx_channel/placed.odb \
      --out build/signoff-early-channel

2. First result
===============

The first run failed its constraint check in all three modes, because the
channel's locked limits give no port budgets and the configuration gave none
either::

    fail input_delay/wideband: bb_data[0], ... : no [[timing.port]] gives input_ns
    fail driver/wideband: bb_data[0], ... : driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
    SIGNOFF FAIL tmrx_channel (not signed off): 3 passed; failed: sdc

3. Fix
======

The channel's configuration now states its budgets from the specification's
timing budgets: ``bb_`` 40% of clk_core, ``fo_`` and ``cr_`` 50% of clk_host,
the scan ports 50% of their chain's clock outside shift and every port 50% of
clk_scan in shift, each port driven by ``sg13g2_buf_4`` and loaded with
20 fF. The second run gave::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed, 29 s
    PASS  constrained  26 of 26 items passed, 30 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_host_n
    PASS  sdc          30 of 30 items passed, 30 s
    SIGNOFF PARTIAL tmrx_channel (not signed off): 4 passed

The crossing check, run alone on the placed channel with the crossings of the
Channel Control document listed, passed 10 of 10 items.
