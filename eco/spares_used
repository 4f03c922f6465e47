# ============================================================================
# spares_used: spare cells taken by release 1.3
# ============================================================================

# One cell name a line
spare_registers_0_dfr1
spare_registers_1_dfr1
spare_registers_0_xor0
spare_registers_1_xor0
spare_registers_1_and1
spare_registers_0_ao0
spare_registers_1_nand0
spare_registers_1_and0
spare_registers_1_inv0
spare_registers_1_or1
spare_registers_1_ao0
