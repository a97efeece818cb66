// Gather front end, which routes the pairs of each bin word to the four banks.
// The current word gives each bank its lowest pending slot every cycle, so pairs that
// meet in one bank go in slot order. A word arriving at an empty buffer is routed in the
// same cycle, and only words that wait behind a bank conflict are read back from the
// eight-entry buffer that matches the sender's credits. After the last word of a bin,
// gather_done follows the final bank write.
module gather_unit (
    input  wire         clk,
    input  wire         rst,

    input  wire         gw_valid,
    input  wire [255:0] gw_data,
    input  wire         gw_last,
    input  wire         gw_final,
    output reg          gw_credit,

    output wire [3:0]   update_valid,
    output wire [27:0]  update_word,
    output wire [3:0]   update_half,
    output wire [127:0] update_value,

    output reg          gather_done,
    output reg          gather_final
);

    localparam GATHER_CREDITS = 8;
    localparam SLOT_BITS = 43;
    localparam ENTRY_BITS = 4 * SLOT_BITS + 2;

    // Word buffer
    reg [ENTRY_BITS-1:0] buffer [0:GATHER_CREDITS-1];
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] occupancy;
    reg       buffer_empty;

    wire [ENTRY_BITS-1:0] incoming;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : pack
            assign incoming[s*SLOT_BITS +: SLOT_BITS] = {gw_data[64*s+48], gw_data[64*s+41 -: 10], gw_data[64*s+31 -: 32]};
        end
    endgenerate

    assign incoming[ENTRY_BITS-1 -: 2] = {gw_final, gw_last};

    always @(posedge clk) begin
        if (gw_valid)
            buffer[write_pointer] <= incoming;
    end

    // Current word, from the buffer head or straight from the port when the buffer
    // is empty. An empty buffer always has issued clear.
    wire [ENTRY_BITS-1:0] head = buffer_empty ? incoming : buffer[read_pointer];
    wire                  head_present = ~buffer_empty | gw_valid;
    wire                  head_last = head[ENTRY_BITS-2];
    wire                  head_final = head[ENTRY_BITS-1];

    wire [3:0]  slot_valid;
    wire [9:0]  slot_local [0:3];
    wire [31:0] slot_value [0:3];

    generate
        for (s = 0; s < 4; s = s + 1) begin : unpack
            assign slot_valid[s] = head[s*SLOT_BITS + 42];
            assign slot_local[s] = head[s*SLOT_BITS + 32 +: 10];
            assign slot_value[s] = head[s*SLOT_BITS +: 32];
        end
    endgenerate

    // Bank routing in slot order
    reg  [3:0] issued;
    wire [3:0] pending = {4{head_present}} & slot_valid & ~issued;
    wire [15:0] bank_choice;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : route
            wire [3:0] wanted;

            for (s = 0; s < 4; s = s + 1) begin : match
                assign wanted[s] = pending[s] & (slot_local[s][1:0] == g);
            end

            wire [3:0]  chosen = wanted & (~wanted + 4'd1);
            wire [7:0]  chosen_address = ({8{chosen[0]}} & slot_local[0][9:2]) | ({8{chosen[1]}} & slot_local[1][9:2])
                                       | ({8{chosen[2]}} & slot_local[2][9:2]) | ({8{chosen[3]}} & slot_local[3][9:2]);
            wire [31:0] chosen_value = ({32{chosen[0]}} & slot_value[0]) | ({32{chosen[1]}} & slot_value[1])
                                     | ({32{chosen[2]}} & slot_value[2]) | ({32{chosen[3]}} & slot_value[3]);

            assign bank_choice[4*g +: 4] = chosen;

            // Bank register (G2)
            reg        bank_valid;
            reg [7:0]  bank_address;
            reg [31:0] bank_value;

            always @(posedge clk) begin
                if (rst)
                    bank_valid <= 1'b0;
                else
                    bank_valid <= (wanted != 4'd0);
                bank_address <= chosen_address;
                bank_value <= chosen_value;
            end

            assign update_valid[g] = bank_valid;
            assign update_word[7*g +: 7] = bank_address[7:1];
            assign update_half[g] = bank_address[0];
            assign update_value[32*g +: 32] = bank_value;
        end
    endgenerate

    wire [3:0] issue_now = bank_choice[3:0] | bank_choice[7:4] | bank_choice[11:8] | bank_choice[15:12];

    // The word is done when no two of its pending slots share a bank. This is taken
    // from the slots directly, to keep the bank choice off the path to the pointers.
    reg conflict;
    integer i;
    integer j;

    always @(*) begin
        conflict = 1'b0;
        for (i = 0; i < 4; i = i + 1)
            for (j = i + 1; j < 4; j = j + 1)
                if (pending[i] & pending[j] & (slot_local[i][1:0] == slot_local[j][1:0]))
                    conflict = 1'b1;
    end

    wire word_done = head_present & ~conflict;

    // Buffer pointers and credits. Every word is written at write_pointer. A word
    // routed on arrival also leaves with word_done on that edge, which returns its
    // credit and keeps the buffer empty. word_done is late, and it only selects
    // between counts prepared without it.
    wire [3:0] occupancy_kept = occupancy + {3'd0, gw_valid};
    wire [3:0] occupancy_done = occupancy_kept - 4'd1;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            occupancy <= 4'd0;
            buffer_empty <= 1'b1;
            issued <= 4'd0;
            gw_credit <= 1'b0;
        end else begin
            if (gw_valid)
                write_pointer <= write_pointer + 3'd1;
            if (word_done)
                read_pointer <= read_pointer + 3'd1;
            occupancy <= word_done ? occupancy_done : occupancy_kept;
            buffer_empty <= word_done ? (occupancy_kept == 4'd1) : (occupancy_kept == 4'd0);
            issued <= word_done ? 4'd0 : issued | issue_now;
            gw_credit <= word_done;
        end
    end

    // Bin end: the last updates are written four edges after they leave routing
    reg [3:0] drain;
    reg [3:0] drain_final;

    always @(posedge clk) begin
        if (rst) begin
            drain <= 4'd0;
            drain_final <= 4'd0;
            gather_done <= 1'b0;
            gather_final <= 1'b0;
        end else begin
            drain <= {drain[2:0], word_done & head_last};
            drain_final <= {drain_final[2:0], word_done & head_last & head_final};
            gather_done <= drain[3];
            gather_final <= drain_final[3];
        end
    end

endmodule
