module core_probe (
  input logic            tw_en,
  input logic [3:0]      tw_table,
  input logic [12:0]     tw_addr,
  input logic [143:0]    tw_data,
  input logic [3:0]      group_rd_en,
  input logic [3:0][8:0] group_rd_addr
);

  import fib_tb_pkg::*;

  always_comb begin
    probe_live_write    = tw_en && tw_table == 4'd9;
    probe_live_address  = tw_addr[8:0];
    probe_live_data     = tw_data[63:0];
    probe_group_read    = group_rd_en;
    probe_group_address = group_rd_addr;
  end

endmodule

bind fib_lookup_core core_probe probe (
  .tw_en         (tw_en),
  .tw_table      (tw_table),
  .tw_addr       (tw_addr),
  .tw_data       (tw_data),
  .group_rd_en   (group_rd_en),
  .group_rd_addr (group_rd_addr)
);
