# smc_engine port budgets
# Read by the engine's constraints in every mode, by the top's layout
# constraints and by the clock report. Each row is a port group, its port
# patterns and its delays outside the engine in func and mbist, in ns from
# the block's mean clock arrival; "-" where the group has no port of that
# direction. doc/timing.rst gives each row's figures and reason.

set engine_port_budgets {
    core_in       {core_spike_valid core_spike_id* core_axon_ready core_done}     3.5   -
    core_out      {core_spike_ready core_axon_valid* core_axon_id* core_step}     -     3.5
    reset         {rst_n}                                                        2.0   -
    receive       {rx_valid rx_flit*}                                            2.0   -
    credit        {rx_credit}                                                    -     3.0
    send_ready    {tx_ready}                                                     2.0   -
    send_flit     {tx_flit*}                                                     -     3.0
    send_valid    {tx_valid}                                                     -     3.6
    request       {csr_req csr_write csr_addr* csr_wdata* csr_wstrb*}            3.0   -
    response      {csr_ack csr_rdata*}                                           -     3.0
    barrier_step  {bar_step}                                                     3.0   -
    barrier_state {bar_core_done bar_idle}                                       -     3.0
    bist          {bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_data bist_clear} 3.0 -
    bist_result   {bist_fail*}                                                   -     3.0
    source        {src_core*}                                                    3.0   -
    static        {test_mode scan_en}                                            4.75  -
    scan_in       {scan_in*}                                                     5.5   -
    scan_out      {scan_out*}                                                    -     4.75
}

# Groups held by case analysis in every mode, which carry no path
set engine_static_groups {static}

# Shift mode: every port but clk, in and out
set engine_shift_budget {12.0 21.0}
