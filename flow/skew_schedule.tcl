# early SRAM clocks, as offsets in ps at SS from the mean latency of the unscheduled core_clk sinks
set skew_schedule {
    g_bank[0].u_bank.u_sram.u_macro/clk -60
    g_bank[1].u_bank.u_sram.u_macro/clk -60
    g_bank[2].u_bank.u_sram.u_macro/clk -60
    g_bank[3].u_bank.u_sram.u_macro/clk -60
    g_bank[4].u_bank.u_sram.u_macro/clk -60
    g_bank[5].u_bank.u_sram.u_macro/clk -60
    g_bank[6].u_bank.u_sram.u_macro/clk -60
    g_bank[7].u_bank.u_sram.u_macro/clk -60
}
