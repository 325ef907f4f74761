.. ===========================================================================
.. slice_input_hold.rst : runs S2 to S5, slice input hold and setup
.. ===========================================================================

==========================================
Runs S2 to S5: slice input setup and hold
==========================================

1. Cause
========

Run S2 took the slice through the clock tree, routing, fill and GDS. The
sign-off command's timing group then failed on 177 registered inputs.

.. code-block:: text

   setup/func/SS: -0.002491 ns ... req_valid to transfer_input$_SDFF_PP0_/D; 1 of 32977 endpoints miss
   hold/func/SS: -0.045319 ns ... req_data[10] to u_intake.input_request[10]$_DFF_P_/D; 177 of 32977 endpoints miss

An input keeps 120 ps of the cycle inside the slice. With a minimum input
delay of 0, setup slack plus hold slack on each input was -7 to -15 ps at
SS: the SDFH setup and hold (about 40 ps), both uncertainties (35 ps) and
the early and late derates on two clock paths of about 300 ps (about 41 ps)
take more than 120 ps. No repair of the data path can meet both. The
``sdc`` check also failed, because the configuration gave no port budget.

2. Fix
======

The top drives every slice input from a register (33 ps from clock to
output at FF) through at least one gate, so the slice's SDC now gives each
registered input a minimum delay, 20 ps in S3 and 40 ps in S4 and S5. The
three valids behind the OR at ``transfer_input`` are registered apart. In
S4 an output path then missed by 12.7 ps, so S5 gives registered outputs
200 ps inside the slice instead of 180, and the shift mode gets the same
40 ps minimum on its inputs. The configuration states every budget.

==========================  ==========  ==========  ==========  ==========
figure                      S2          S3          S4          S5
==========================  ==========  ==========  ==========  ==========
minimum input delay (ps)    0           20          40          40
setup WNS, SS (ps)          -0.4        -20.8       -12.7       +3.2
hold, SS (ps)               -43.6       +1.5        +8.9        +10.0
hold, FF (ps)               -29.8       -0.3        +3.1        +7.2
hold, shift, SS (ps)        n/a         n/a         -31.1       +10.0
==========================  ==========  ==========  ==========  ==========

Run S5 is the layout of commit 23ac999. Sign-off gives its clock tree 250
ps of mean latency at SS, 34.7 ps of skew, 21.3 ps of skew at the port
registers and 27.0 ps of clock-pin slew at TT, and routing ended with no
overflow and no router violation.

3. Not checked
==============

The minimum input delay is a budget that the top must honour. Only flat
timing across the two levels shows it, and that was not run. DRC, LVS,
equivalence, the bench on the netlist, coverage and mutants were not run on
S5.
