module tcb_slots
    import tcb_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    // slot timing
    output logic         slot_second,
    output logic         slot_open,
    input  logic         input_valid,

    // commands
    input  logic         command_assigned,
    input  logic [2:0]   command_table,
    input  logic [1:0]   command_op,
    input  logic [10:0]  command_index,
    input  logic         control_write,
    input  logic         control_value,
    output logic         traffic_enable,

    // bucket stage
    input  logic         descriptor_valid,
    input  logic [8:0]   descriptor_subscriber,
    input  logic [1:0]   descriptor_class,
    output logic         op_valid,
    output logic [2:0]   op_kind,
    output logic [10:0]  op_bucket,
    output logic [19:0]  op_tick
);

    localparam int BUCKET_CYCLE = 1 + CLASSIFY_LATENCY;

    // The cycle counter wraps with the refresh interval. The reserved slots are found in the
    // second cycle of the slot before them: slot 8,191 of a refresh interval, and slot 2,047 of
    // a command interval.
    localparam logic [13:0] INTERVAL_END = 14'(2 * REFRESH_INTERVAL_SLOTS - 1);
    localparam logic [13:0] BEFORE_REFRESH_SLOT = 14'(2 * REFRESH_INTERVAL_SLOTS - 3);
    localparam logic [13:0] COMMAND_INTERVAL_MASK = 14'(2 * COMMAND_INTERVAL_SLOTS - 1);
    localparam logic [13:0] BEFORE_COMMAND_SLOT = 14'(COMMAND_INTERVAL_SLOTS - 3);
    localparam logic [7:0]  TICK_STEP = 8'(BUCKET_CYCLE - 1);

    logic [13:0] cycle;
    logic        refresh_due;
    logic        command_waiting;
    logic        command_reserved;
    logic        idle_slot;
    logic        issue_refresh;
    logic        issue_command;
    logic        command_waiting_next;
    logic        reserve_refresh;
    logic        reserve_command;
    logic [BUCKET_CYCLE:2] refresh_line;
    logic [BUCKET_CYCLE:2] command_line;
    logic        refresh_op;
    logic        command_op_valid;
    logic [2:0]  command_kind;
    logic [10:0] walker;
    logic        tick_clock;
    logic        tick_step;
    logic [19:0] tick;

    // slot phase
    // The counter is zero in cycle 0, the first cycle out of reset, so bit 0 is the slot phase.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cycle <= 14'd0;
        end else begin
            cycle <= cycle + 14'd1;
        end
    end

    assign slot_second = cycle[0];

    // operation of the slot
    // The slot's descriptor is known in its second cycle from the input register, and only then
    // can a refresh or command take the slot. A slot reserved for a command gives it priority
    // over a due refresh.
    assign idle_slot = slot_second & ~input_valid;
    assign issue_refresh = idle_slot & refresh_due & ~command_reserved;
    assign issue_command = idle_slot & command_waiting & (command_reserved | ~refresh_due);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            refresh_due <= 1'b1;
            command_waiting <= 1'b0;
            command_reserved <= 1'b0;
        end else begin
            if (cycle == INTERVAL_END) begin
                refresh_due <= 1'b1;
            end else if (issue_refresh) begin
                refresh_due <= 1'b0;
            end
            command_waiting <= command_waiting_next;
            if (slot_second) begin
                command_reserved <= reserve_command;
            end
        end
    end

    // reservation of the next slot
    // A command handed over in this cycle waits from the next slot on, so it counts here.
    assign command_waiting_next = (command_waiting & ~issue_command) | command_assigned;
    assign reserve_refresh = (cycle == BEFORE_REFRESH_SLOT) & refresh_due & ~issue_refresh;
    assign reserve_command = ((cycle & COMMAND_INTERVAL_MASK) == BEFORE_COMMAND_SLOT) & command_waiting_next;
    assign slot_open = slot_second & traffic_enable & ~reserve_refresh & ~reserve_command;

    // traffic enable
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            traffic_enable <= 1'b0;
        end else if (control_write) begin
            traffic_enable <= control_value;
        end
    end

    // refreshes and commands on their way to the bucket stage
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            refresh_line <= '0;
            command_line <= '0;
        end else begin
            refresh_line <= {refresh_line[BUCKET_CYCLE-1:2], issue_refresh};
            command_line <= {command_line[BUCKET_CYCLE-1:2], issue_command};
        end
    end

    assign refresh_op = refresh_line[BUCKET_CYCLE];
    assign command_op_valid = command_line[BUCKET_CYCLE];

    // refresh walker
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            walker <= 11'd0;
        end else if (refresh_op) begin
            walker <= walker + 11'd1;
        end
    end

    // tick at the bucket stage
    // Every operation reaches this stage a fixed number of cycles after its slot starts, so the
    // tick of the slot is counted here with that delay instead of being carried along. It is all
    // ones until the first slot arrives.
    assign tick_step = cycle[7:0] == TICK_STEP;

    tcb_clock_gate u_tick_gate (
        .clk         (clk),
        .enable      (tick_step | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (tick_clock)
    );

    always_ff @(posedge tick_clock) begin
        if (!reset_n) begin
            tick <= '1;
        end else begin
            tick <= tick + 20'd1;
        end
    end

    // bucket operation
    always_comb begin
        case ({command_table, command_op})
            {TABLE_METER, OP_WRITE}:       command_kind = BUCKET_METER_WRITE;
            {TABLE_COUNTER, OP_READ}:      command_kind = BUCKET_COUNTER_READ;
            {TABLE_COUNTER, OP_WRITE}:     command_kind = BUCKET_COUNTER_WRITE;
            {TABLE_COUNTER, OP_READ_CLEAR}: command_kind = BUCKET_COUNTER_CLEAR;
            default:                       command_kind = BUCKET_METER_READ;
        endcase
    end

    assign op_valid = descriptor_valid | refresh_op | command_op_valid;
    assign op_tick = tick;

    always_comb begin
        if (descriptor_valid) begin
            op_kind = BUCKET_DESCRIPTOR;
            op_bucket = {descriptor_subscriber, descriptor_class};
        end else if (refresh_op) begin
            op_kind = BUCKET_REFRESH;
            op_bucket = walker;
        end else begin
            op_kind = command_kind;
            op_bucket = command_index;
        end
    end

endmodule
