# Register pins whose fan-in cone the ECO copies from the changed netlist; the
# new registers come from the netlists, and equivalence of the result with the
# changed netlist proves the list complete. The EVENTS read of bit 4
# (u_csr.resp_rdata[4], D) is not copied: its cone is the whole bit-4 slice of
# the read multiplexer, so the ECO script ORs a decode of the EVENTS read into
# the existing input instead, which reads 0 there today.
