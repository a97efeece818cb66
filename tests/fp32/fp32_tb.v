// Vector testbench for fp32_add and fp32_mul
`timescale 1ns / 1ps

module fp32_tb;

    localparam MAX_VECTORS = 200000;
    localparam MUL_LATENCY = 3;

    reg [31:0] vector_a [0:MAX_VECTORS - 1];
    reg [31:0] vector_b [0:MAX_VECTORS - 1];
    reg [31:0] vector_sum [0:MAX_VECTORS - 1];
    reg [31:0] vector_product [0:MAX_VECTORS - 1];
    integer vector_count;

    reg        clk;
    reg [31:0] a;
    reg [31:0] b;
    wire [31:0] sum;
    wire [31:0] product;

    fp32_add adder (
        .a   (a),
        .b   (b),
        .sum (sum)
    );

    fp32_mul multiplier (
        .clk     (clk),
        .a       (a),
        .b       (b),
        .product (product)
    );

    // Vector file
    reg [8*256-1:0] path;
    reg [8*256-1:0] line;
    integer file;
    integer fields;
    integer character;
    reg [31:0] field_a;
    reg [31:0] field_b;
    reg [31:0] field_sum;
    reg [31:0] field_product;

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/cases/fp32_vectors.txt";
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %0s", path);
            $fatal(1);
        end
        vector_count = 0;
        character = $fgetc(file);
        while (character != -1) begin
            if (character == "/" || character == "\n") begin
                if (character == "/")
                    fields = $fgets(line, file);
            end else if (vector_count == MAX_VECTORS) begin
                $display("FAIL more than %0d vectors in %0s", MAX_VECTORS, path);
                $fatal(1);
            end else begin
                fields = $ungetc(character, file);
                fields = $fscanf(file, "%h %h %h %h\n", field_a, field_b, field_sum, field_product);
                if (fields != 4) begin
                    $display("FAIL unparsed vector %0d in %0s", vector_count + 1, path);
                    $fatal(1);
                end
                vector_a[vector_count] = field_a;
                vector_b[vector_count] = field_b;
                vector_sum[vector_count] = field_sum;
                vector_product[vector_count] = field_product;
                vector_count = vector_count + 1;
            end
            character = $fgetc(file);
        end
        $fclose(file);
        if (vector_count == 0) begin
            $display("FAIL no vectors in %0s", path);
            $fatal(1);
        end
    end

    // Drive and compare
    integer cycle;
    integer add_errors;
    integer mul_errors;

    initial begin
        clk = 0;
        a = 0;
        b = 0;
        add_errors = 0;
        mul_errors = 0;
        #1;
        for (cycle = 0; cycle < vector_count + MUL_LATENCY - 1; cycle = cycle + 1) begin
            if (cycle < vector_count) begin
                a = vector_a[cycle];
                b = vector_b[cycle];
            end
            #4;
            if (cycle < vector_count && sum !== vector_sum[cycle]) begin
                if (add_errors < 20)
                    $display("add %08x + %08x = %08x, expected %08x", a, b, sum, vector_sum[cycle]);
                add_errors = add_errors + 1;
            end
            clk = 1;
            #1;
            if (cycle >= MUL_LATENCY - 1 && product !== vector_product[cycle - MUL_LATENCY + 1]) begin
                if (mul_errors < 20)
                    $display("mul %08x * %08x = %08x, expected %08x", vector_a[cycle - MUL_LATENCY + 1],
                             vector_b[cycle - MUL_LATENCY + 1], product, vector_product[cycle - MUL_LATENCY + 1]);
                mul_errors = mul_errors + 1;
            end
            #4;
            clk = 0;
            #1;
        end
        $display("%0d vectors, %0d add errors, %0d mul errors", vector_count, add_errors, mul_errors);
        if (add_errors != 0 || mul_errors != 0) begin
            $display("FAIL");
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

endmodule
