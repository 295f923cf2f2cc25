=====================================
Run 010: slice sign-off with record
=====================================

1. Run
======

The routed slice of run 005, unchanged, was signed off again with
``signoff run signoff/spc_slice.toml -j 8 --record --out
build/signoff/spc_slice-record``, so that its figures are written to
``runs/signoff.csv``. The flow and the sources are those of commit d20d145.
The run took 32 minutes, with the top's sign-off running beside it.

2. Result
=========

The verdict is ``SIGNOFF PASS spc_slice-base``: 27 checks passed, and
frozen, antenna, rebuilt, levels, goals, faults and record had nothing to
judge. The main figures are listed below.

=========================  ==========================
figure                     value
=========================  ==========================
setup slack (func, SS)     +67.7 ps
worst hold slack           +1.3 ps (shift, FF)
IR drop                    0.39%
power                      47.7 mW
clock skew                 24 ps
placed cells               32,771
synthesized cells          27,369
wire length                191,545 um
router and DRC markers     0
lines, branches covered    99.5%, 99.1%
mutants caught             86.7%, control 75%
tiny-triangle throughput   3.533 quads per cycle
=========================  ==========================

3. Not checked
==============

The SRAM banks are black boxes in DRC and LVS and keep their typical
timing views at every corner, so their paths and their power are
estimates. The DRC deck ran on a sample of the die's windows, as sign-off
draws them. The hold margins of 1.3 ps (shift FF) and 4 ps (func FF) are
thin. The record check compares later runs with these figures.
