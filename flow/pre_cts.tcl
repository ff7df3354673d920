# clock wires are estimated on M5, where the tree's trunks are routed, in place of the platform's
# single figure, which is close to M2
set_wire_rc -clock -layer M5
