// Slice configuration registers and read-back
module bf_slice_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic [31:0]       cfg_rdata,
  output logic [3:0][13:0]  elem_x,
  output logic [3:0][13:0]  elem_y,
  output logic [3:0][7:0]   apod,
  output logic [11:0]       win_start,
  output logic [7:0]        aperture,
  output logic [15:0]       fdemod
);

  localparam logic [7:0] ADDR_ELEM0  = 8'h00;
  localparam logic [7:0] ADDR_ELEM1  = 8'h01;
  localparam logic [7:0] ADDR_ELEM2  = 8'h02;
  localparam logic [7:0] ADDR_ELEM3  = 8'h03;
  localparam logic [7:0] ADDR_APOD   = 8'h04;
  localparam logic [7:0] ADDR_WINDOW = 8'h05;
  localparam logic [7:0] ADDR_FDEMOD = 8'h06;

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = cfg_valid & cfg_write;
  assign read_strobe = cfg_valid & ~cfg_write;

  // register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      elem_x <= '0;
      elem_y <= '0;
      apod <= '0;
      win_start <= '0;
      aperture <= '0;
      fdemod <= '0;
    end else if (write_strobe) begin
      case (cfg_addr)
        ADDR_ELEM0, ADDR_ELEM1, ADDR_ELEM2, ADDR_ELEM3: begin
          elem_x[cfg_addr[1:0]] <= cfg_wdata[13:0];
          elem_y[cfg_addr[1:0]] <= cfg_wdata[29:16];
        end
        ADDR_APOD: begin
          apod <= cfg_wdata;
        end
        ADDR_WINDOW: begin
          win_start <= cfg_wdata[11:0];
          aperture <= cfg_wdata[23:16];
        end
        ADDR_FDEMOD: begin
          fdemod <= cfg_wdata[15:0];
        end
        default: ;
      endcase
    end
  end

  // read-back, held until the next read
  logic [31:0] read_word;

  always_comb begin
    case (cfg_addr)
      ADDR_ELEM0, ADDR_ELEM1, ADDR_ELEM2, ADDR_ELEM3: begin
        read_word = {2'b00, elem_y[cfg_addr[1:0]], 2'b00, elem_x[cfg_addr[1:0]]};
      end
      ADDR_APOD: read_word = apod;
      ADDR_WINDOW: read_word = {8'h00, aperture, 4'h0, win_start};
      ADDR_FDEMOD: read_word = {16'h0000, fdemod};
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else if (read_strobe) begin
      cfg_rdata <= read_word;
    end
  end

endmodule
