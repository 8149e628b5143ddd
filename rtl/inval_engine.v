// Invalidation engine

module inval_engine (
    input  wire        clk,
    input  wire        reset,

    input  wire        inval_valid,
    output wire        inval_ready,
    input  wire [63:0] inval_data,

    input  wire        lanes_idle,
    input  wire        walker_idle,
    input  wire        banks_idle,
    output wire        lanes_open,
    output wire        inval_busy,

    output wire        sweep_valid,
    output wire [67:0] sweep_data
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_DRAIN = 2'd1;
    localparam [1:0] STATE_SWEEP = 2'd2;

    localparam [1:0] KIND_ALL = 2'd3;

    // Steps go out on even counts for indices 0 to 255, and the count runs
    // on for eight more cycles so that the last write has landed in every
    // cache before the handshake.
    localparam [9:0] SWEEP_END = 10'd519;

    reg [1:0]  state_q;
    reg        command_valid_q;
    reg [59:0] command_q;
    reg        startup_q;
    reg [2:0]  idle_count_q;
    reg [9:0]  step_count_q;
    reg        sweep_valid_q;
    reg [7:0]  sweep_index_q;
    reg        lanes_open_q;
    reg        ready_q;
    reg        busy_q;

    wire       drained;
    wire       start;
    wire       sweep_done;

    // Register the command. The copy of valid is masked in the handshake
    // cycle, so that the completed command does not start a second run.
    always @(posedge clk) begin
        if (reset)
            command_valid_q <= 1'b0;
        else
            command_valid_q <= inval_valid & ~ready_q;
    end

    always @(posedge clk) begin
        if (inval_valid & ((state_q == STATE_IDLE) | startup_q))
            command_q <= inval_data[59:0];
    end

    assign start = (state_q == STATE_IDLE) & command_valid_q & ~ready_q;

    // Count idle cycles for the drain
    assign drained = lanes_idle & walker_idle & banks_idle;

    always @(posedge clk) begin
        if (reset)
            idle_count_q <= 3'd0;
        else if ((state_q == STATE_DRAIN) & drained)
            idle_count_q <= idle_count_q + 3'd1;
        else
            idle_count_q <= 3'd0;
    end

    // Sweep count
    assign sweep_done = (step_count_q == SWEEP_END);

    always @(posedge clk) begin
        if (state_q == STATE_SWEEP)
            step_count_q <= step_count_q + 10'd1;
        else
            step_count_q <= 10'd0;
    end

    // Step the state machine, from the full sweep after a core reset
    always @(posedge clk) begin
        if (reset) begin
            state_q <= STATE_DRAIN;
            startup_q <= 1'b1;
            lanes_open_q <= 1'b0;
            ready_q <= 1'b0;
            busy_q <= 1'b0;
        end else begin
            ready_q <= 1'b0;
            case (state_q)
                STATE_IDLE: begin
                    if (start) begin
                        state_q <= STATE_DRAIN;
                        lanes_open_q <= 1'b0;
                        busy_q <= 1'b1;
                    end
                end
                STATE_DRAIN: begin
                    if (drained & (idle_count_q == 3'd3))
                        state_q <= STATE_SWEEP;
                end
                default: begin
                    if (sweep_done) begin
                        startup_q <= 1'b0;
                        ready_q <= ~startup_q;
                        // run a command that waited through the start-up
                        // sweep before any lookup is accepted
                        if (startup_q & command_valid_q) begin
                            state_q <= STATE_DRAIN;
                            busy_q <= 1'b1;
                        end else begin
                            state_q <= STATE_IDLE;
                            lanes_open_q <= 1'b1;
                            busy_q <= 1'b0;
                        end
                    end
                end
            endcase
        end
    end

    // Sweep steps
    always @(posedge clk) begin
        if (reset)
            sweep_valid_q <= 1'b0;
        else
            sweep_valid_q <= (state_q == STATE_SWEEP) & ~step_count_q[0] & ~step_count_q[9];
    end

    always @(posedge clk) begin
        if (state_q == STATE_SWEEP)
            sweep_index_q <= step_count_q[8:1];
    end

    assign sweep_valid = sweep_valid_q;
    assign sweep_data = {command_q[23:18], command_q[59:24], command_q[17:2], startup_q ? KIND_ALL : command_q[1:0], sweep_index_q};

    assign inval_ready = ready_q;
    assign lanes_open = lanes_open_q;
    assign inval_busy = busy_q;

endmodule
