// Binary32 multiplier with three register stages. The first forms two half products,
// the second adds them and normalises, and the third rounds and settles the special
// cases, so a product appears three edges after its operands.
module fp32_mul (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output reg  [31:0] product
);

    // Operand fields
    wire       sign = a[31] ^ b[31];
    wire [7:0] exp_a = a[30:23];
    wire [7:0] exp_b = b[30:23];
    wire [23:0] mant_a = {1'b1, a[22:0]};
    wire [23:0] mant_b = {1'b1, b[22:0]};

    wire zero_a = (exp_a == 8'd0);
    wire zero_b = (exp_b == 8'd0);
    wire nan_a = (exp_a == 8'hFF) & (a[22:0] != 23'd0);
    wire nan_b = (exp_b == 8'hFF) & (b[22:0] != 23'd0);
    wire inf_a = (exp_a == 8'hFF) & (a[22:0] == 23'd0);
    wire inf_b = (exp_b == 8'hFF) & (b[22:0] == 23'd0);

    // Stage 1: half products and exponent
    reg [35:0] low_product;
    reg [35:0] high_product;
    reg [9:0]  stage1_exp;
    reg        stage1_sign;
    reg        stage1_nan;
    reg        stage1_inf;
    reg        stage1_zero;

    always @(posedge clk) begin
        low_product <= mant_a * mant_b[11:0];
        high_product <= mant_a * mant_b[23:12];
        stage1_exp <= {2'b00, exp_a} + {2'b00, exp_b} - 10'd127;
        stage1_sign <= sign;
        stage1_nan <= nan_a | nan_b | (inf_a & zero_b) | (inf_b & zero_a);
        stage1_inf <= inf_a | inf_b;
        stage1_zero <= zero_a | zero_b;
    end

    // Stage 2: full product, normalisation, rounding decision
    wire [47:0] full_product = {12'd0, low_product} + {high_product, 12'd0};
    wire        product_high = full_product[47];
    wire [23:0] normal_mant = product_high ? full_product[47:24] : full_product[46:23];
    wire        guard = product_high ? full_product[23] : full_product[22];
    wire        sticky = product_high ? (full_product[22:0] != 23'd0) : (full_product[21:0] != 22'd0);

    reg [23:0] stage2_mant;
    reg        stage2_round;
    reg [9:0]  stage2_exp;
    reg        stage2_sign;
    reg        stage2_nan;
    reg        stage2_inf;
    reg        stage2_zero;

    always @(posedge clk) begin
        stage2_mant <= normal_mant;
        stage2_round <= guard & (sticky | normal_mant[0]);
        stage2_exp <= stage1_exp + {9'd0, product_high};
        stage2_sign <= stage1_sign;
        stage2_nan <= stage1_nan;
        stage2_inf <= stage1_inf;
        stage2_zero <= stage1_zero;
    end

    // Stage 3: rounding, range and special cases
    wire [24:0] rounded_mant = {1'b0, stage2_mant} + {24'd0, stage2_round};
    wire [9:0]  final_exp = stage2_exp + {9'd0, rounded_mant[24]};
    wire        overflow = ~final_exp[9] & (final_exp[8:0] >= 9'd255);
    wire        underflow = final_exp[9] | (final_exp == 10'd0);

    always @(posedge clk) begin
        if (stage2_nan)
            product <= 32'h7FC00000;
        else if (stage2_inf | overflow & ~stage2_zero)
            product <= {stage2_sign, 8'hFF, 23'd0};
        else if (stage2_zero | underflow)
            product <= {stage2_sign, 31'd0};
        else
            product <= {stage2_sign, final_exp[7:0], rounded_mant[22:0]};
    end

endmodule
