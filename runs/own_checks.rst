The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on
purpose, and failed as it should.

==============================  ================================================  =================
check                           bad input                                         result
==============================  ================================================  =================
``model/test_model.py``         a copy of the model with ties going to the        one check failed
                                higher node index
``model/test_model.py``         a copy with products divided and rounded toward   two checks failed
                                zero instead of shifted
``scripts/check_floorplan.py``  a placed tile with ``bank_addr[0]`` moved to the  pin side and pin
                                west edge                                         tracks failed
``scripts/check_floorplan.py``  a placed tile with an accumulator macro in MX     macro orientation
                                                                                  failed
``scripts/check_floorplan.py``  the top with ``u_tile1`` in R0 instead of MY      tile orientation
                                                                                  and tracks failed
tile unit bench, ``+violate``   a crossbar model that breaks the free-slot rule   the hold
                                once                                              register's
                                                                                  assertion fired
``make ci-place-gcb_tile``      a constraint naming a missing port, an output     the flow stopped
                                without delay, an overlapping macro, a macro      at the stage that
                                supply pin off its net                            checks each
``make scan-sim``               chain 35 with one flop's scan input forced to 0   that chain alone
                                                                                  failed
``make xcheck``                 no reset applied                                  five checks failed
``check-targets-selftest``      a tile report with its drop raised to 1.4%, and   both failed
                                a folder without reports
``make flat-timing``            the routed top without its parasitics file        the run failed on
                                                                                  the missing file
``make commit-carry``           the RTL with each fault of ``tests/faults``       ``commit`` and
                                (runs/commit_carry.rst)                           ``carry`` failed,
                                                                                  one each
==============================  ================================================  =================

On the finished levels (flow of baeabd9), with the sign-off command's reports
of the three levels, ``make check-targets`` passed all 19 of its checks:

::

    PASS ir drop gcb_tile and laredo_gcb [ir_drop_gcb_tile_and_laredo_gcb]: 2.112% on VDD (at most 3%)
    PASS ir drop gcb_finder and laredo_gcb [ir_drop_gcb_finder_and_laredo_gcb]: 2.343% on VDD (at most 3%)
    REPORT placed cells [placed_cells]: 130784 = 24180 (laredo_gcb) + 4 x 21295 (gcb_tile) + 1 x 21424 (gcb_finder), +15.7% against the estimate of 113000
    19 passed, 0 failed

The copies of the model lived in a scratch folder and were deleted; the
committed model was never edited for this. The faults in the layout were made
in scratch copies of the placed databases.
