// Edge stream ingress. A head register and a skid register let edge_ready be a
// register, and beats leave the head for bin select unless the bin manager holds
// stop. Configuration packets load the shadow configuration. The active
// configuration follows the shadow between passes and is frozen from the first beat
// of a pass until the pass ends, which gives the activation rule at the ports.
module edge_ingress #(
    parameter NUM_BINS = 16
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         edge_valid,
    output reg          edge_ready,
    input  wire [255:0] edge_data,
    input  wire [3:0]   edge_keep,
    input  wire         edge_cfg,
    input  wire         edge_last,

    input  wire         stop,
    input  wire         pass_end,

    output wire         beat_valid,
    output wire [255:0] beat_data,
    output wire [3:0]   beat_keep,
    output wire         beat_last,

    output reg  [31:0]  cfg_base,
    output reg  [4:0]   cfg_bins,
    output reg  [31:0]  cfg_damping,
    output reg  [31:0]  cfg_teleport
);

    // Head and skid registers
    reg         head_valid;
    reg [255:0] head_data;
    reg [3:0]   head_keep;
    reg         head_cfg;
    reg         head_last;
    reg         skid_valid;
    reg [255:0] skid_data;
    reg [3:0]   skid_keep;
    reg         skid_cfg;
    reg         skid_last;
    reg         closed;
    reg         pass_open;

    wire push = edge_valid & edge_ready;
    wire pop = head_valid & ~stop;
    wire head_free = ~head_valid | pop;

    wire head_valid_next = skid_valid | push | (head_valid & ~pop);
    wire skid_valid_next = skid_valid ? ~pop : (push & ~head_free);

    // edge_last joins edge_valid on the path to edge_ready so that edge_ready is
    // already low in the cycle after the last beat. Both are two gates from the pins.
    wire closed_next = (closed | (push & edge_last)) & ~pass_end;

    always @(posedge clk) begin
        if (rst) begin
            edge_ready <= 1'b0;
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            closed <= 1'b0;
        end else begin
            edge_ready <= ~closed_next & ~skid_valid_next;
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            closed <= closed_next;
        end
    end

    // While the skid register holds a beat edge_ready is low, so no new beat
    // arrives in the cycle that moves it to the head.
    always @(posedge clk) begin
        if (head_free & skid_valid) begin
            head_data <= skid_data;
            head_keep <= skid_keep;
            head_cfg <= skid_cfg;
            head_last <= skid_last;
        end else if (head_free & push) begin
            head_data <= edge_data;
            head_keep <= edge_keep;
            head_cfg <= edge_cfg;
            head_last <= edge_last;
        end
    end

    always @(posedge clk) begin
        if (push & ~head_free) begin
            skid_data <= edge_data;
            skid_keep <= edge_keep;
            skid_cfg <= edge_cfg;
            skid_last <= edge_last;
        end
    end

    // Head beat
    assign beat_valid = pop;
    assign beat_data = head_data;
    assign beat_keep = head_cfg ? 4'b0000 : head_keep;
    assign beat_last = head_last;

    // Configuration packet fields
    wire [4:0] bins_field = beat_data[100:96];
    reg  [4:0] bins_clamped;

    always @(*) begin
        if (bins_field == 5'd0)
            bins_clamped = 5'd1;
        else if (bins_field > NUM_BINS)
            bins_clamped = NUM_BINS;
        else
            bins_clamped = bins_field;
    end

    // Shadow and active configuration
    reg [31:0] shadow_base;
    reg [4:0]  shadow_bins;
    reg [31:0] shadow_damping;
    reg [31:0] shadow_teleport;

    wire load_config = pop & head_cfg;

    always @(posedge clk) begin
        if (rst) begin
            shadow_base <= 32'd0;
            shadow_bins <= NUM_BINS;
            shadow_damping <= 32'd0;
            shadow_teleport <= 32'd0;
            cfg_base <= 32'd0;
            cfg_bins <= NUM_BINS;
            cfg_damping <= 32'd0;
            cfg_teleport <= 32'd0;
            pass_open <= 1'b0;
        end else begin
            if (load_config) begin
                shadow_base <= beat_data[31:0];
                shadow_bins <= bins_clamped;
                shadow_damping <= beat_data[63:32];
                shadow_teleport <= beat_data[95:64];
            end

            if (load_config & ~pass_open) begin
                cfg_base <= beat_data[31:0];
                cfg_bins <= bins_clamped;
                cfg_damping <= beat_data[63:32];
                cfg_teleport <= beat_data[95:64];
            end else if (pass_end) begin
                cfg_base <= shadow_base;
                cfg_bins <= shadow_bins;
                cfg_damping <= shadow_damping;
                cfg_teleport <= shadow_teleport;
            end

            if (pop & (~head_cfg | beat_last))
                pass_open <= 1'b1;
            else if (pass_end)
                pass_open <= 1'b0;
        end
    end

endmodule
