module netlist_reset_probe (
  input logic [4:0] eng_arst,
  input logic [2:0] credit_arst,
  input logic       tx_arst,
  input logic       sram_arst,
  input logic       host_arst,
  input logic       core_rst
);

  import "DPI-C" function void tb_reset_edge(input int domain, input bit level);

  // RESET MONITORS
  // Domains 0-4 engines, 5 tx, 6 sram, 7-9 credit, 10 host, 11 core.
  for (genvar k = 0; k < 5; k++) begin : g_eng_reset
    always @(eng_arst[k]) tb_reset_edge(k, eng_arst[k]);
  end
  for (genvar k = 0; k < 3; k++) begin : g_credit_reset
    always @(credit_arst[k]) tb_reset_edge(7 + k, credit_arst[k]);
  end
  always @(tx_arst)   tb_reset_edge(5, tx_arst);
  always @(sram_arst) tb_reset_edge(6, sram_arst);
  always @(host_arst) tb_reset_edge(10, host_arst);
  always @(core_rst)  tb_reset_edge(11, core_rst);

endmodule

// The testbench follows the domain resets through hierarchical names of the RTL, which the
// netlist keeps only as flattened nets (clocks.core_rst), so the monitors are bound to those.
bind router_top netlist_reset_probe reset_probe (
  .eng_arst    (\clocks.eng_arst ),
  .credit_arst (\clocks.credit_arst ),
  .tx_arst     (\clocks.tx_arst ),
  .sram_arst   (\clocks.sram_arst ),
  .host_arst   (\clocks.host_arst ),
  .core_rst    (\clocks.core_rst )
);
