# Registers that the step count patch explains
new u_barrier.steps[15:1]
changed u_csr_hub.hub_rdata[31:16]
