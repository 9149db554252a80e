First equivalence job
=====================

The first job compared the placed netlist with the RTL, guided by the inner
stages of synthesis, and ran for eight minutes without an answer: no relation
between the registers was found, and 13,977 registers of the RTL stayed
without a partner.

The netlist holds 1,013 clock gates where the RTL holds register enables, and
the job did not let a clock gate stand for an enable.
The RTL also leaves six values open (the sine tables' magnitudes among them),
which the job must let the netlist choose.
With both settings, the RTL against the synthesized netlist and the RTL
against the placed netlist each proved equivalent in 23 s.
The tools page (tools/README.rst) gives the job's keys and the checker's own
lines.

Two later jobs failed the same way because the RTL changed in the working
tree between synthesis and the writing of the reference.
Synthesis now reads a copy of the sources taken at its start, and the
reference is written from that copy.
