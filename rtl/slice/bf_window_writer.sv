// Window load: lane select and per-channel write counters
module bf_window_writer (
  input  logic             clk,
  input  logic             rst,
  input  logic             win_valid,
  input  logic             win_half,
  input  logic             win_first,
  input  logic [255:0]     win_data,
  output logic             write_enable,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][31:0] write_data
);

  logic [3:0][7:0] counter_q;

  assign write_enable = win_valid;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    // The first beat of a firing writes address 0 whatever the counter
    // holds. Slices in the odd beats see win_first without win_valid and
    // only clear their counters.
    assign write_address[c] = win_first ? 8'd0 : counter_q[c];
    assign write_data[c] = win_half ? win_data[32 * (4 + c) +: 32] : win_data[32 * c +: 32];

    always_ff @(posedge clk) begin
      if (rst) begin
        counter_q[c] <= '0;
      end else if (win_valid) begin
        counter_q[c] <= write_address[c] + 8'd1;
      end else if (win_first) begin
        counter_q[c] <= '0;
      end
    end
  end

endmodule
