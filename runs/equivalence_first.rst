First equivalence job
=====================

The first job compared the placed netlist with the RTL's reference under
``mode: replace``, the hints of synthesis and ``golden_x: free``.
It ran for eight minutes and ended without an answer:

.. code-block:: text

   diagnosis: 13977 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The hints that synthesis writes name the key the job lacked
(``clock_gates: as_enables``), since the netlist holds 1,013 clock gates where
the RTL holds enables.
The reference's findings also name six values that the RTL leaves open (the
sine tables' magnitudes among them), for which ``golden_x: dont_care`` is
the setting.
With both, the RTL against the synthesized netlist and the RTL against the
placed netlist each proved equivalent in 23 s.

Two later jobs failed the same way because the RTL changed in the working
tree between synthesis and the writing of the reference.
Synthesis now reads a copy of the sources taken at its start, and the
reference is written from that copy.
