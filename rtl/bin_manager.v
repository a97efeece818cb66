// The bin manager owns the single port of every bin buffer. Bin select reports each
// bin's pair count three cycles before the SRAM write of the word those pairs
// complete, so the manager keeps an exact copy of every staging occupancy and fill
// and chooses, per bin and cycle, a staging write, a read of the oldest word or
// nothing. Reads feed the spill during the pass and the gather afterwards, and their
// words reach the centre register two cycles after the decision register. The centre
// register is also the gather word register, with the gw_* flags beside it.
module bin_manager #(
    parameter NUM_BINS    = 16,
    parameter SPILL_DEPTH = 5
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [3*NUM_BINS-1:0] bin_count,
    input  wire [4:0]            cfg_bins,
    input  wire                  flush,
    input  wire                  gather_start,
    input  wire                  pass_end,

    output reg  [NUM_BINS-1:0]   bin_write,
    output reg  [NUM_BINS-1:0]   bin_read,
    output reg                   stop,
    output reg                   drained,

    output reg                   spill_push,
    output reg  [4:0]            spill_push_bin,
    output reg  [23:0]           spill_push_index,
    input  wire                  spill_credit,
    input  wire                  spill_idle,
    output wire [25*NUM_BINS-1:0] spill_total,
    output wire [NUM_BINS-1:0]   gather_open,

    output wire                  refill_take,
    output wire                  refill_pop,
    input  wire                  refill_push,

    input  wire [171:0]          centre_data,

    output reg                   gw_valid,
    output wire [255:0]          gw_data,
    output reg                   gw_last,
    output reg                   gw_final,
    input  wire                  gw_credit,
    input  wire                  bin_done,
    input  wire                  acc_ready
);

    localparam GATHER_CREDITS = 8;
    localparam HIGH_MARK = 32;

    // When a fill first passes the stop mark, two more beats reach bin select before
    // the ingress sees stop, up to 8 pairs, and staging can hold 8 pairs that the
    // fill does not count yet. Those 16 pairs make at most 4 words, so 59 is the
    // highest mark that keeps every bin within its 64 words.
    localparam STOP_MARK = 59;

    integer b;

    // Per-bin state
    reg [3:0]  staged [0:NUM_BINS-1];
    reg [6:0]  fill [0:NUM_BINS-1];
    reg [24:0] spilled [0:NUM_BINS-1];
    reg [NUM_BINS-1:0] over_mark;
    reg [NUM_BINS-1:0] over_stop;
    reg [NUM_BINS-1:0] round_robin_mask;

    reg [2:0] spill_credits;
    reg       spill_credit_held;
    reg [3:0] gw_credits;
    reg [2:0] refill_available;

    // Gather sequencer
    reg [NUM_BINS-1:0] gather_bin;
    reg        gather_load;
    reg        gather_active;
    reg        gather_wait;
    reg        gather_empty;
    reg        gather_final;
    reg [24:0] refill_left;
    reg [6:0]  resident_left;

    // Decision and read stages
    reg        decide_spill;
    reg        decide_gw;
    reg        decide_refill;
    reg        decide_last;
    reg        decide_final;

    reg        read_spill;
    reg [4:0]  read_bin;
    reg [23:0] read_index;
    reg        read_gw;
    reg        read_refill;
    reg        read_last;
    reg        read_final;

    // Round robin over bins above the mark
    reg [NUM_BINS-1:0] requests;
    reg [NUM_BINS-1:0] requests_upper;
    reg [NUM_BINS-1:0] requests_pick;
    reg [NUM_BINS-1:0] choice;
    reg [NUM_BINS-1:0] choice_above;

    always @(*) begin
        requests = over_mark & {NUM_BINS{spill_credit_held | spill_credit}};
        requests_upper = requests & round_robin_mask;
        if (requests_upper != {NUM_BINS{1'b0}})
            requests_pick = requests_upper;
        else
            requests_pick = requests;
        for (b = 0; b < NUM_BINS; b = b + 1)
            choice_above[b] = (requests_pick & ({NUM_BINS{1'b1}} >> (NUM_BINS - b))) != {NUM_BINS{1'b0}};
        choice = requests_pick & ~choice_above;
    end

    // The chosen bin is read only if its staging can hold a complete word for one
    // more cycle. With distinct bins in every beat that fails only for a bin that
    // is alone above the mark, so no spill slot is lost there.
    reg [NUM_BINS-1:0] complete;
    reg [NUM_BINS-1:0] grant;
    reg [4:0]          staged_after;
    reg                taken;

    always @(*) begin
        for (b = 0; b < NUM_BINS; b = b + 1) begin
            complete[b] = staged[b][3] | staged[b][2] | (flush & (staged[b] != 4'd0));
            staged_after = {1'b0, staged[b]} + {2'b00, bin_count[3*b +: 3]};
            grant[b] = choice[b] & (~complete[b] | (staged_after <= 5'd8));
        end
        taken = grant != {NUM_BINS{1'b0}};
    end

    // Gather issue
    reg credit_available;
    reg refill_word_ready;
    reg gather_go;
    reg issue_refill;
    reg issue_resident;
    reg issue_empty;
    reg issue_gw;
    reg issue_last;
    reg [NUM_BINS-1:0] gather_read;

    always @(*) begin
        credit_available = (gw_credits != 4'd0) | gw_credit;
        refill_word_ready = (refill_available != 3'd0) | refill_push;
        gather_go = gather_active & acc_ready & credit_available;
        issue_refill = gather_go & (refill_left != 25'd0) & refill_word_ready;
        issue_resident = gather_go & (refill_left == 25'd0) & (resident_left != 7'd0);
        issue_empty = gather_go & gather_empty;
        issue_gw = issue_refill | issue_resident | issue_empty;
        issue_last = issue_empty;
        if (issue_refill & (refill_left == 25'd1) & (resident_left == 7'd0))
            issue_last = 1'b1;
        if (issue_resident & (resident_left == 7'd1))
            issue_last = 1'b1;
        gather_read = gather_bin & {NUM_BINS{issue_resident}};
    end

    // Port decisions and the state they change. Both outcomes of each bin are
    // prepared before the grant, which then only selects.
    reg [NUM_BINS-1:0] write_next;
    reg [NUM_BINS-1:0] read_next;
    reg [3:0]          staged_kept [0:NUM_BINS-1];
    reg [3:0]          staged_written [0:NUM_BINS-1];
    reg [3:0]          staged_next [0:NUM_BINS-1];
    reg [6:0]          fill_next [0:NUM_BINS-1];
    reg [NUM_BINS-1:0] over_mark_next;
    reg [NUM_BINS-1:0] over_stop_next;

    always @(*) begin
        for (b = 0; b < NUM_BINS; b = b + 1) begin
            staged_kept[b] = staged[b] + {1'b0, bin_count[3*b +: 3]};
            if (staged[b][3] | staged[b][2])
                staged_written[b] = staged_kept[b] - 4'd4;
            else
                staged_written[b] = {1'b0, bin_count[3*b +: 3]};

            read_next[b] = grant[b] | gather_read[b];
            write_next[b] = complete[b] & ~grant[b];

            if (write_next[b])
                staged_next[b] = staged_written[b];
            else
                staged_next[b] = staged_kept[b];

            if (write_next[b]) begin
                fill_next[b] = fill[b] + 7'd1;
                over_mark_next[b] = fill[b] >= HIGH_MARK;
                over_stop_next[b] = fill[b] >= STOP_MARK;
            end else if (read_next[b]) begin
                fill_next[b] = fill[b] - 7'd1;
                over_mark_next[b] = fill[b] >= HIGH_MARK + 2;
                over_stop_next[b] = fill[b] >= STOP_MARK + 2;
            end else begin
                fill_next[b] = fill[b];
                over_mark_next[b] = fill[b] >= HIGH_MARK + 1;
                over_stop_next[b] = fill[b] >= STOP_MARK + 1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            for (b = 0; b < NUM_BINS; b = b + 1) begin
                staged[b] <= 4'd0;
                fill[b] <= 7'd0;
            end
            over_mark <= {NUM_BINS{1'b0}};
            over_stop <= {NUM_BINS{1'b0}};
            round_robin_mask <= {NUM_BINS{1'b0}};
            bin_write <= {NUM_BINS{1'b0}};
            bin_read <= {NUM_BINS{1'b0}};
            stop <= 1'b0;
        end else begin
            for (b = 0; b < NUM_BINS; b = b + 1) begin
                staged[b] <= staged_next[b];
                fill[b] <= fill_next[b];
                over_mark[b] <= over_mark_next[b];
                over_stop[b] <= over_stop_next[b];
            end
            if (taken)
                round_robin_mask <= choice_above;
            bin_write <= write_next;
            bin_read <= read_next;
            stop <= |over_stop;
        end
    end

    // Flush drained
    reg staging_empty;

    always @(*) begin
        staging_empty = 1'b1;
        for (b = 0; b < NUM_BINS; b = b + 1)
            if (staged[b] != 4'd0)
                staging_empty = 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            drained <= 1'b0;
        else
            drained <= flush & staging_empty & (over_mark == {NUM_BINS{1'b0}}) & (bin_write == {NUM_BINS{1'b0}}) & (bin_read == {NUM_BINS{1'b0}}) & (spill_credits == SPILL_DEPTH) & spill_idle;
    end

    // Credits and refill words on hand
    wire [2:0] spill_credits_next = spill_credits - {2'b00, taken} + {2'b00, spill_credit};

    always @(posedge clk) begin
        if (rst) begin
            spill_credits <= SPILL_DEPTH;
            spill_credit_held <= 1'b1;
            gw_credits <= GATHER_CREDITS;
            refill_available <= 3'd0;
        end else begin
            spill_credits <= spill_credits_next;
            spill_credit_held <= spill_credits_next != 3'd0;
            gw_credits <= gw_credits - {3'b000, issue_gw} + {3'b000, gw_credit};
            refill_available <= refill_available - {2'b00, issue_refill} + {2'b00, refill_push};
        end
    end

    // Gather sequencer
    reg [24:0]         bin_spilled;
    reg [6:0]          bin_fill;
    reg [NUM_BINS-1:0] last_bin;

    always @(*) begin
        bin_spilled = 25'd0;
        bin_fill = 7'd0;
        for (b = 0; b < NUM_BINS; b = b + 1) begin
            if (gather_bin[b])
                bin_spilled = bin_spilled | spilled[b];
            if (gather_bin[b])
                bin_fill = bin_fill | fill[b];
            last_bin[b] = ({27'd0, cfg_bins} == b + 1);
        end
    end

    always @(posedge clk) begin
        if (rst | pass_end) begin
            gather_bin <= {NUM_BINS{1'b0}};
            gather_load <= 1'b0;
            gather_active <= 1'b0;
            gather_wait <= 1'b0;
            gather_empty <= 1'b0;
            gather_final <= 1'b0;
            refill_left <= 25'd0;
            resident_left <= 7'd0;
        end else begin
            if (gather_start) begin
                gather_bin <= {{NUM_BINS-1{1'b0}}, 1'b1};
                gather_load <= 1'b1;
            end

            if (gather_load) begin
                refill_left <= bin_spilled;
                resident_left <= bin_fill;
                gather_empty <= (bin_spilled == 25'd0) & (bin_fill == 7'd0);
                gather_final <= (gather_bin & last_bin) != {NUM_BINS{1'b0}};
                gather_active <= 1'b1;
                gather_load <= 1'b0;
            end

            if (issue_refill)
                refill_left <= refill_left - 25'd1;
            if (issue_resident)
                resident_left <= resident_left - 7'd1;
            if (issue_empty)
                gather_empty <= 1'b0;

            if (issue_last) begin
                gather_active <= 1'b0;
                gather_wait <= ~gather_final;
            end

            if (gather_wait & bin_done) begin
                gather_wait <= 1'b0;
                gather_bin <= {gather_bin[NUM_BINS-2:0], 1'b0};
                gather_load <= 1'b1;
            end
        end
    end

    // Read pipeline and the gw_* flags, which load with the centre register
    always @(posedge clk) begin
        if (rst) begin
            decide_spill <= 1'b0;
            decide_gw <= 1'b0;
            decide_refill <= 1'b0;
            decide_last <= 1'b0;
            decide_final <= 1'b0;
            read_spill <= 1'b0;
            read_gw <= 1'b0;
            read_refill <= 1'b0;
            read_last <= 1'b0;
            read_final <= 1'b0;
            gw_valid <= 1'b0;
            gw_last <= 1'b0;
            gw_final <= 1'b0;
        end else begin
            decide_spill <= taken;
            decide_gw <= issue_gw;
            decide_refill <= issue_refill;
            decide_last <= issue_last;
            decide_final <= issue_last & gather_final;
            read_spill <= decide_spill;
            read_gw <= decide_gw;
            read_refill <= decide_refill;
            read_last <= decide_last;
            read_final <= decide_final;
            gw_valid <= read_gw;
            gw_last <= read_last;
            gw_final <= read_final;
        end
    end

    // Spill bin and index
    reg [4:0]  spill_bin_code;
    reg [23:0] spill_index_now;

    always @(*) begin
        spill_bin_code = 5'd0;
        spill_index_now = 24'd0;
        for (b = 0; b < NUM_BINS; b = b + 1) begin
            if (bin_read[b])
                spill_bin_code = spill_bin_code | b[4:0];
            if (bin_read[b])
                spill_index_now = spill_index_now | spilled[b][23:0];
        end
    end

    always @(posedge clk) begin
        if (rst | pass_end) begin
            for (b = 0; b < NUM_BINS; b = b + 1)
                spilled[b] <= 25'd0;
        end else begin
            for (b = 0; b < NUM_BINS; b = b + 1)
                if (decide_spill & bin_read[b])
                    spilled[b] <= spilled[b] + 25'd1;
        end
    end

    always @(posedge clk) begin
        read_bin <= spill_bin_code;
        read_index <= spill_index_now;
        spill_push_bin <= read_bin;
        spill_push_index <= read_index;
    end

    always @(posedge clk) begin
        if (rst)
            spill_push <= 1'b0;
        else
            spill_push <= read_spill;
    end

    genvar g;
    generate
        for (g = 0; g < NUM_BINS; g = g + 1) begin : total
            assign spill_total[25*g +: 25] = spilled[g];
        end
    endgenerate

    // Refill request and buffer claims. The refill head enters the centre register
    // on the edge that pops it.
    assign gather_open = gather_bin & {NUM_BINS{gather_load}};
    assign refill_take = decide_refill;
    assign refill_pop = read_refill;

    // Gather word, straight from the centre register. No bin is selected for an empty
    // bin's word, so it arrives with every slot zero.
    generate
        for (g = 0; g < 4; g = g + 1) begin : slot
            assign gw_data[64*g +: 32] = centre_data[43*g +: 32];
            assign gw_data[64*g+32 +: 10] = centre_data[43*g+32 +: 10];
            assign gw_data[64*g+42 +: 6] = 6'd0;
            assign gw_data[64*g+48] = centre_data[43*g+42];
            assign gw_data[64*g+49 +: 15] = 15'd0;
        end
    endgenerate

endmodule
