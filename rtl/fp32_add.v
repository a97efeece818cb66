// Single-cycle binary32 adder for the accumulate loop, built as two paths side by side.
// The near path takes effective subtractions whose exponents differ by at most one and
// normalises with a leading-zero count, while the far path aligns the smaller operand and
// needs at most one bit of normalisation. The far path rounds by choosing among three
// sums formed in parallel, so no increment follows the add.
module fp32_add (
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] sum
);

    function [4:0] trailing_zeros;
        input [23:0] value;
        integer i;
        begin
            trailing_zeros = 5'd0;
            for (i = 23; i >= 0; i = i - 1)
                if (value[i])
                    trailing_zeros = i[4:0];
        end
    endfunction

    function [4:0] leading_zeros;
        input [24:0] value;
        integer i;
        begin
            leading_zeros = 5'd25;
            for (i = 0; i <= 24; i = i + 1)
                if (value[i])
                    leading_zeros = 5'd24 - i[4:0];
        end
    endfunction

    // Operand fields
    wire       sign_a = a[31];
    wire       sign_b = b[31];
    wire [7:0] exp_a = a[30:23];
    wire [7:0] exp_b = b[30:23];
    wire [23:0] mant_a = {1'b1, a[22:0]};
    wire [23:0] mant_b = {1'b1, b[22:0]};

    wire zero_a = (exp_a == 8'd0);
    wire zero_b = (exp_b == 8'd0);
    wire max_exp_a = (exp_a == 8'hFF);
    wire max_exp_b = (exp_b == 8'hFF);
    wire nan_a = max_exp_a & (a[22:0] != 23'd0);
    wire nan_b = max_exp_b & (b[22:0] != 23'd0);
    wire inf_a = max_exp_a & (a[22:0] == 23'd0);
    wire inf_b = max_exp_b & (b[22:0] == 23'd0);

    wire effective_sub = sign_a ^ sign_b;

    // Exponent differences
    wire [8:0] diff_ab = {1'b0, exp_a} - {1'b0, exp_b};
    wire [8:0] diff_ba = {1'b0, exp_b} - {1'b0, exp_a};
    wire a_exp_not_less = ~diff_ab[8];

    wire exp_equal = (exp_a == exp_b);
    wire a_ahead_one = (diff_ab == 9'd1);
    wire b_ahead_one = (diff_ba == 9'd1);
    wire use_near = effective_sub & (exp_equal | a_ahead_one | b_ahead_one);

    // Far path alignment, both ways
    wire [4:0] trailing_a = trailing_zeros(mant_a);
    wire [4:0] trailing_b = trailing_zeros(mant_b);

    wire        far_b_gone = (diff_ab[7:5] != 3'd0);
    wire        far_a_gone = (diff_ba[7:5] != 3'd0);
    wire [25:0] aligned_b = far_b_gone ? 26'd0 : ({mant_b, 2'b00} >> diff_ab[4:0]);
    wire [25:0] aligned_a = far_a_gone ? 26'd0 : ({mant_a, 2'b00} >> diff_ba[4:0]);
    wire        sticky_b = ({1'b0, diff_ab[7:0]} > ({4'd0, trailing_b} + 9'd2));
    wire        sticky_a = ({1'b0, diff_ba[7:0]} > ({4'd0, trailing_a} + 9'd2));

    wire [23:0] far_big = a_exp_not_less ? mant_a : mant_b;
    wire [25:0] far_small = a_exp_not_less ? aligned_b : aligned_a;
    wire        far_sticky = a_exp_not_less ? sticky_b : sticky_a;
    wire [7:0]  far_exp = a_exp_not_less ? exp_a : exp_b;
    wire        far_sign = a_exp_not_less ? sign_a : sign_b;

    // Far path sum and its two rounding neighbours
    wire [2:0]  small_low = {far_small[1:0], far_sticky};
    wire        small_low_zero = (small_low == 3'd0);
    wire [2:0]  far_low = effective_sub ? (3'd0 - small_low) : small_low;
    wire        far_carry = effective_sub & small_low_zero;
    wire [25:0] far_addend = effective_sub ? {1'b0, ~{1'b0, far_small[25:2]}} : {2'b00, far_small[25:2]};
    wire [25:0] far_base = {2'b00, far_big};

    wire [25:0] far_plus0 = far_base + far_addend;
    wire [25:0] far_plus1 = far_base + far_addend + 26'd1;
    wire [25:0] far_plus2 = far_base + far_addend + 26'd2;
    wire [25:0] far_u0 = far_carry ? far_plus1 : far_plus0;
    wire [25:0] far_u1 = far_carry ? far_plus2 : far_plus1;
    wire [25:0] far_u2 = far_plus2;

    // Far path normalisation case and rounding
    wire far_overflow_case = ~effective_sub & far_u0[24];
    wire far_shift_case = effective_sub & ~far_u0[23];

    wire round_overflow_case = far_u0[0] & (far_u0[1] | (far_low != 3'd0));
    wire round_normal_case = far_low[2] & (far_u0[0] | far_low[1] | far_low[0]);
    wire round_shift_case = far_low[1] & (far_low[2] | far_low[0]);
    wire shift_case_carry = far_low[2] & round_shift_case;

    reg [22:0] far_fraction;
    reg [9:0]  far_exponent;

    always @(*) begin
        if (far_overflow_case) begin
            far_fraction = round_overflow_case ? far_u2[23:1] : far_u0[23:1];
            far_exponent = {2'b00, far_exp} + 10'd1 + {9'd0, round_overflow_case & far_u2[25]};
        end else if (far_shift_case) begin
            far_fraction = shift_case_carry ? {far_u1[21:0], 1'b0} : {far_u0[21:0], far_low[2] | round_shift_case};
            far_exponent = {2'b00, far_exp} - 10'd1 + {9'd0, shift_case_carry & far_u1[23]};
        end else begin
            far_fraction = round_normal_case ? far_u1[22:0] : far_u0[22:0];
            far_exponent = {2'b00, far_exp} + {9'd0, round_normal_case & far_u1[24]};
        end
    end

    wire far_overflow = (far_exponent >= 10'd255);

    // Near path differences
    wire [24:0] near_equal_ab = {1'b0, mant_a} - {1'b0, mant_b};
    wire [24:0] near_equal_ba = {1'b0, mant_b} - {1'b0, mant_a};
    wire [24:0] near_a_ahead = {mant_a, 1'b0} - {1'b0, mant_b};
    wire [24:0] near_b_ahead = {mant_b, 1'b0} - {1'b0, mant_a};

    reg [24:0] near_value;
    reg        near_sign;
    reg [7:0]  near_exp;

    always @(*) begin
        if (a_ahead_one) begin
            near_value = near_a_ahead;
            near_sign = sign_a;
            near_exp = exp_a;
        end else if (b_ahead_one) begin
            near_value = near_b_ahead;
            near_sign = sign_b;
            near_exp = exp_b;
        end else if (near_equal_ab[24]) begin
            near_value = {near_equal_ba[23:0], 1'b0};
            near_sign = sign_b;
            near_exp = exp_a;
        end else begin
            near_value = {near_equal_ab[23:0], 1'b0};
            near_sign = sign_a;
            near_exp = exp_a;
        end
    end

    // Near path normalisation
    wire [4:0] near_leading = leading_zeros(near_value);

    wire [24:0] near_shifted = near_value << near_leading;
    wire        near_round = near_value[0] & near_value[1];
    wire [22:0] near_rounded = near_value[23:1] + {22'd0, near_round};
    wire [22:0] near_fraction = near_value[24] ? near_rounded : near_shifted[23:1];
    wire        near_zero = (near_value == 25'd0);
    wire        near_underflow = ({3'd0, near_leading} >= near_exp);
    wire [7:0]  near_exponent = near_exp - {3'd0, near_leading};

    // Result selection
    reg [31:0] result;

    always @(*) begin
        if (nan_a | nan_b | (inf_a & inf_b & effective_sub))
            result = 32'h7FC00000;
        else if (inf_a)
            result = a;
        else if (inf_b)
            result = b;
        else if (zero_a & zero_b)
            result = {sign_a & sign_b, 31'd0};
        else if (zero_a)
            result = b;
        else if (zero_b)
            result = a;
        else if (use_near) begin
            if (near_zero)
                result = 32'd0;
            else if (near_underflow)
                result = {near_sign, 31'd0};
            else
                result = {near_sign, near_exponent, near_fraction};
        end else if (far_overflow)
            result = {far_sign, 8'hFF, 23'd0};
        else
            result = {far_sign, far_exponent[7:0], far_fraction};
    end

    assign sum = result;

endmodule
