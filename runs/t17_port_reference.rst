Top registers at the slices' mean
=================================

Runs T17 to T21 repeated the top's ECO stage on the routed top of T16 (the
top of 1574e3a on W4's slice), each with one change to the stage, and ran
sign-off's slack check on the result. T18 and T21 also ran flat timing at
SS and FF in functional mode. Each ECO stage took about four minutes at
eight threads. The changes landed together in commit df9aa01.

Cause
-----

Flat timing on T16 failed functional setup at SS by 15.3 ps, from
``ctl_rsp_tag[203]`` into ``u_slice3``, where sign-off read +1.9 ps on the
same path through the slice's timing view. The two count the port budgets
from different places. Sign-off sees the slices as boxes, so its mean clock
arrival is that of the top's 1,510 registers. Flat timing counts from the
mean of every register, which the slices' 121,000 decide. The ECO stage
brings every slice clk pin to the latest one, which delayed the slices'
registers by about 14 ps, and then kept the top registers where the view's
port score was best, 11.7 ps before the slices at SS and 10.9 ps at FF:

.. code-block:: text

   clock routed at slow: slice pins 223.6 ps (spread 20.7), slice registers 463.8, top registers 466.0, offset +2.2
   clock balanced at slow: slice pins 235.6 ps (spread 4.5), slice registers 477.7, top registers 466.0, offset -11.7
   clock aligned at slow: slice pins 235.6 ps (spread 4.5), slice registers 477.7, top registers 466.0, offset -11.7

Through the view, setup at slice inputs therefore read about 17 ps better
than flat timing and hold about 12 ps worse. The stage then gave 2,710 slice
pins a slower or a second buffer for view hold below 10 ps, 2,051 of them
with less than 45 ps of view setup, and the path above lost its flat setup
to one of them.

Changes and results
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the ECO stage
     - Edits
     - Sign-off setup, hold
     - Flat func SS setup
   * - T16
     - (before)
     - 5,229
     - +1.9 ps, +1.8 ps
     - -15.3 ps
   * - T17
     - An edge buffer is undone when the pin keeps less than 22 ps of setup
     - 4,027
     - not run (stage: hold -5.3 ps)
     - not run
   * - T18
     - The top registers are first brought within 4 ps of the slices' mean
     - 1,170
     - -0.04 ps, +5.1 ps
     - +5.0 ps
   * - T19
     - Setup repaired to a 3 ps margin
     - 388
     - -0.05 ps, +5.1 ps
     - not run
   * - T21
     - A hold buffer ahead of a slice pin that misses setup is taken out
       where hold stays above 5 ps (T20 with a 10 ps bound took none out)
     - 422
     - +0.2 ps, +4.6 ps
     - see below

In T17, 1,693 edits were undone and the stage's own hold reading fell to
-5.3 ps, so T18 went to the cause. One BUFx4f between the top's delay chain
and its tree put the top registers at +7.8 ps of the slices at SS and 0.0
ps at FF, and the stage needed 103 slowed buffers and no second ones. Flat
timing then met setup at SS with 5.0 ps and hold across a slice edge at FF
with 6.7 ps.

T18's and T19's one miss at sign-off lay behind a BUFx4 that the layout's
hold repair had put into the port path before the alignment:

.. code-block:: text

   ctl_rsp_data[776] (in)  ctl_rsp_data_776_port_buffer (BUFx3)  hold14729 (BUFx4)  u_slice3/ctl_rsp_data[8]
   slack (VIOLATED) -0.05 ps

In T21 the stage took out 42 such buffers and met sign-off's setup with
0.2 ps and hold with 4.6 ps, both thin.

New miss
--------

Flat timing of T18 failed on another figure at both corners: the last stages
of the slice reset pipeline, each alone on a clock leaf at the end of a long
branch, now lie 33.0 ps (SS) and 34.7 ps (FF) after the mean of every
register, against 30 ps for registers on port paths. Every other top port
register lies within 17.5 ps of it.

.. code-block:: text

   clk slice_reset_pipe[5]$_DFF_P_/CLK 34.7
   clk slice_reset_pipe[6]$_DFF_P_/CLK 32.2
   clk slice_reset_pipe[7]$_DFF_P_/CLK 32.2
   flat: FAIL 3 clk port registers lie more than 30 ps from the mean

In T16 the same registers stood at +23.9 ps, within the limit only because
the whole top tree was early. The next change is to take the lone leaf
buffer of such a register out, so that it hangs on the branch above.
Whole run W5 started on df9aa01, without it.

Late registers pulled up (T22 to T25)
-------------------------------------

Runs T22 to T25 repeated the ECO stage on T16's routed top with a step that
takes out the clock leaf of a top register lying more than a limit after the
slices' mean at either corner, where the leaf drives only such registers, so
that they hang on the branch above. They ran beside W5 at four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off setup, hold
     - Flat func SS
     - Flat func FF
   * - T22
     - Limit 22 ps, only a leaf with one load (``slice_reset_pipe[5]``)
     - +1.2 ps, +4.6 ps
     - not run
     - not run
   * - T23
     - Any leaf whose loads are all late, one at a time
     - -0.001 ps, +7.8 ps
     - port register -34.7 ps (fail)
     - pass, port register offset -15.4 ps
   * - T25
     - Limit 30 ps, leaves chosen before any is taken out; hold buffers
       taken out of port paths down to 4 ps of hold
     - +1.3 ps, +3.1 ps
     - pass: setup +8.2 ps, port register +19.3 ps
     - pass: hold across an edge +5.1 ps, port register +17.5 ps

T23 took out the leaf of ``slice_reset_pipe[0]`` and ``[1]`` at 22 ps, which
moved them about 50 ps earlier at SS, to -34.7 ps, and then took out the
branch buffer above ``[6]`` and ``[7]`` as well once their own leaf had gone.
T24 (T23's step with the 4 ps hold bound) was stopped in its sign-off run
once T23's flat timing had shown the cascade, and gave no figure. T25 takes
out only the leaves of ``[5]`` and of ``[6]`` with ``[7]`` and
passes flat timing in functional mode at both corners, with every port
register within 19.3 ps of the mean, and sign-off's slack check. Its shift
modes and sign-off's other checks were not run. The change landed after W5
(commit c9ccedd), so W5's top does not carry it.

Not run
-------

Sign-off's other checks and the own checks other than flat timing were not
run on T17 to T21. Flat timing of T21 was started beside the whole run W5
and stopped: its slow-corner session ran out of memory there, and the fast
one was stopped to keep W5's memory. W5 repeats T21's top (the same 422
edits and the same stage figures).
