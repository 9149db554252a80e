Structure and crossings on the placed design
============================================

A sign-off run of the structure and crossings checks on the placed design
(``--only structure,crossings``) could not read the final netlist:

.. code-block:: text

   ERROR structure    0 of 1 items passed
         error run: yosys exited with 1: ... ERROR: Cannot add cell `\scan_lockup_0' because a signal
         with the same name was already created

The scan script gave each lockup latch and each scan multiplexer the same name
as the net that it drives.
The nets are now ``scan_lockup_out_N`` and ``scan_mux_out_N``, and both checks
then ran:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0, ... scan_lockup_3
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 70900 crossings with no [[crossing]] entry: aresetn (asynchronous) to
         u_reset.u_rst_sync.stage (aclk), rst_n (asynchronous) to u_reset.u_core_sync.stage (aclk),
         u_axi.req_addr[9] (aclk) to u_csr.weights[9] (clk) and 8 more
         note: if aclk and clk keep a fixed phase, say so: related_clocks = [["aclk", "clk"]]

Both remaining failures need entries in the sign-off configuration: the
lockup latches under ``[[allow]]``, the two clocks as related, and the
reset synchronizers of ``rst_n`` and ``aresetn`` as ``[[crossing]]`` entries.
The shift mode was not searched, since it only shifts the chains.
