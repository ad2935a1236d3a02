// Stitch registers on the configuration bus
module bf_stitch_regs (
    input  logic              clk,
    input  logic              rst,

    // configuration port
    input  logic              cfg_valid,
    input  logic              cfg_write,
    input  logic [7:0]        cfg_addr,
    input  logic [31:0]       cfg_wdata,
    output logic [31:0]       cfg_rdata,

    // CORR writes go to the correction tables
    output logic              corr_write,
    output logic [2:0]        corr_write_pair,
    output logic [31:0]       corr_write_data,

    input  logic [15:0][15:0] corr_table,
    input  logic [15:0][15:0] next_table,
    input  logic [4:0]        status,
    output logic [9:0]        overlap_base,
    output logic [2:0]        shift
);

    // port registers
    logic        request;
    logic        write;
    logic [7:0]  offset;
    logic [31:0] data;

    always_ff @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
        end else begin
            request <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        write <= cfg_write;
        offset <= cfg_addr;
        data <= cfg_wdata;
    end

    // decode
    logic corr_hit;
    logic next_hit;
    logic overlap_hit;
    logic status_hit;

    assign corr_hit = offset[7:3] == 5'h00;
    assign overlap_hit = offset == 8'h08;
    assign status_hit = offset == 8'h09;
    assign next_hit = offset[7:3] == 5'h02;

    assign corr_write = request && write && corr_hit;
    assign corr_write_pair = offset[2:0];
    assign corr_write_data = data;

    // OVERLAP
    always_ff @(posedge clk) begin
        if (rst) begin
            overlap_base <= '0;
            shift <= '0;
        end else if (request && write && overlap_hit) begin
            overlap_base <= data[9:0];
            shift <= data[18:16];
        end
    end

    // read data, held until the next read
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        if (corr_hit) begin
            read_value = {corr_table[{offset[2:0], 1'b1}], corr_table[{offset[2:0], 1'b0}]};
        end else if (next_hit) begin
            read_value = {next_table[{offset[2:0], 1'b1}], next_table[{offset[2:0], 1'b0}]};
        end else if (overlap_hit) begin
            read_value = {13'd0, shift, 6'd0, overlap_base};
        end else if (status_hit) begin
            read_value = {27'd0, status};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_rdata <= '0;
        end else if (request && !write) begin
            cfg_rdata <= read_value;
        end
    end

endmodule
