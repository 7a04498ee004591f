module fib_manager_ecc (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            upd_phase,

  input  logic [3:0]       ecc_valid,
  input  logic [3:0]       ecc_double,
  input  logic [3:0][4:0]  ecc_level,
  input  logic [3:0][11:0] ecc_addr,

  input  logic            clear,
  output logic [31:0]     corrected,
  output logic [31:0]     uncorrectable,
  output logic [31:0]     last
);

  // The pipes report in every core cycle, and the counters step only on
  // update cycles. Events of the first core cycle are held for one cycle
  // by the only registers here that load when upd_phase is low.
  logic [3:0]       held_valid;
  logic [3:0]       held_double;
  logic [3:0][4:0]  held_level;
  logic [3:0][11:0] held_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid  <= '0;
      held_double <= '0;
      held_level  <= '0;
      held_addr   <= '0;
    end else if (!upd_phase) begin
      held_valid  <= ecc_valid;
      held_double <= ecc_double;
      held_level  <= ecc_level;
      held_addr   <= ecc_addr;
    end
  end

  // events of this update cycle
  logic [3:0] single_count;
  logic [3:0] double_count;
  logic       newest_valid;
  logic [31:0] newest;

  always_comb begin
    single_count = '0;
    double_count = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      single_count += {3'b000, held_valid[pipe] && !held_double[pipe]};
      single_count += {3'b000, ecc_valid[pipe] && !ecc_double[pipe]};
      double_count += {3'b000, held_valid[pipe] && held_double[pipe]};
      double_count += {3'b000, ecc_valid[pipe] && ecc_double[pipe]};
    end

    // the later core cycle wins, then the higher pipe
    newest_valid = 1'b0;
    newest       = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (held_valid[pipe] && held_double[pipe]) begin
        newest_valid = 1'b1;
        newest       = {1'b1, 6'b0, 1'(pipe / 2), 3'b0, held_level[pipe], 4'b0, held_addr[pipe]};
      end
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (ecc_valid[pipe] && ecc_double[pipe]) begin
        newest_valid = 1'b1;
        newest       = {1'b1, 6'b0, 1'(pipe / 2), 3'b0, ecc_level[pipe], 4'b0, ecc_addr[pipe]};
      end
    end
  end

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {29'b0, step};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // a clear keeps the events of its own update cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected     <= '0;
      uncorrectable <= '0;
      last          <= '0;
    end else if (upd_phase) begin
      corrected     <= saturating_add(clear ? '0 : corrected, single_count);
      uncorrectable <= saturating_add(clear ? '0 : uncorrectable, double_count);
      if (newest_valid) last <= newest;
      else if (clear) last <= '0;
    end
  end

endmodule
