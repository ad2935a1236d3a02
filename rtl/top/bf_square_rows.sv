// Square of a 15-bit value as two carry-save rows, whose sum is the square.
// The partial products x[i] x[j] appear twice for i != j, so each pair is
// taken once at one place higher. Row i then spans bits 2i to i + 15, and rows
// i and i + 8 do not overlap, so the 15 rows fold into 8 and four full-adder
// levels reduce them to two.
module bf_square_rows (
    input  logic [14:0] value,
    output logic [29:0] sum_row,
    output logic [29:0] carry_row
);

    function automatic logic [29:0] carry_save_sum(
        input logic [29:0] x,
        input logic [29:0] y,
        input logic [29:0] z
    );
        return x ^ y ^ z;
    endfunction

    function automatic logic [29:0] carry_save_carry(
        input logic [29:0] x,
        input logic [29:0] y,
        input logic [29:0] z
    );
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // partial products, one row for each bit of the value
    logic [29:0] row [15];

    always_comb begin
        for (int index = 0; index < 15; index++) begin
            row[index] = '0;
            if (value[index]) begin
                row[index] = (30'(value) >> (index + 1)) << (2 * index + 2);
                row[index][2 * index] = 1'b1;
            end
        end
    end

    // folded rows
    logic [29:0] eight [8];
    logic [29:0] six [6];
    logic [29:0] four [4];
    logic [29:0] three [3];

    always_comb begin
        for (int index = 0; index < 7; index++) begin
            eight[index] = row[index] | row[index + 8];
        end
        eight[7] = row[7];

        six[0] = carry_save_sum(eight[0], eight[1], eight[2]);
        six[1] = carry_save_carry(eight[0], eight[1], eight[2]);
        six[2] = carry_save_sum(eight[3], eight[4], eight[5]);
        six[3] = carry_save_carry(eight[3], eight[4], eight[5]);
        six[4] = eight[6];
        six[5] = eight[7];

        four[0] = carry_save_sum(six[0], six[1], six[2]);
        four[1] = carry_save_carry(six[0], six[1], six[2]);
        four[2] = carry_save_sum(six[3], six[4], six[5]);
        four[3] = carry_save_carry(six[3], six[4], six[5]);

        three[0] = carry_save_sum(four[0], four[1], four[2]);
        three[1] = carry_save_carry(four[0], four[1], four[2]);
        three[2] = four[3];

        sum_row = carry_save_sum(three[0], three[1], three[2]);
        carry_row = carry_save_carry(three[0], three[1], three[2]);
    end

endmodule
