package tcb_pkg;

    // sizing parameter: rule comparators per template (4 to 8)
    localparam int RULES_PER_TEMPLATE = 8;

    // descriptor fields
    localparam int DESC_HANDLE_LSB    = 0;
    localparam int DESC_SUBSCR_LSB    = 20;
    localparam int DESC_DSCP_LSB      = 29;
    localparam int DESC_PROTO_LSB     = 35;
    localparam int DESC_SRC_PORT_LSB  = 43;
    localparam int DESC_DST_PORT_LSB  = 59;
    localparam int DESC_LENGTH_LSB    = 75;
    localparam int DESC_EGRESS_LSB    = 89;

    // verdict fields
    localparam int VERDICT_HANDLE_LSB = 0;
    localparam int VERDICT_DSCP_LSB   = 20;
    localparam int VERDICT_PHB_LSB    = 26;
    localparam int VERDICT_COLOR_LSB  = 29;
    localparam int VERDICT_DROP_BIT   = 31;

    // colors
    localparam logic [1:0] COLOR_GREEN  = 2'd0;
    localparam logic [1:0] COLOR_YELLOW = 2'd1;
    localparam logic [1:0] COLOR_RED    = 2'd2;

    // per-hop behaviors
    localparam logic [2:0] PHB_DEFAULT = 3'd0;
    localparam logic [2:0] PHB_AF1     = 3'd1;
    localparam logic [2:0] PHB_AF2     = 3'd2;
    localparam logic [2:0] PHB_AF3     = 3'd3;
    localparam logic [2:0] PHB_AF4     = 3'd4;
    localparam logic [2:0] PHB_EF      = 3'd5;

    // table select of a command
    localparam logic [2:0] TABLE_PROFILE       = 3'd0;
    localparam logic [2:0] TABLE_TEMPLATE_LOW  = 3'd1;
    localparam logic [2:0] TABLE_TEMPLATE_HIGH = 3'd2;
    localparam logic [2:0] TABLE_BAMAP         = 3'd3;
    localparam logic [2:0] TABLE_METER         = 3'd4;
    localparam logic [2:0] TABLE_COUNTER       = 3'd5;
    localparam logic [2:0] TABLE_REWRITE       = 3'd6;
    localparam logic [2:0] TABLE_CONTROL       = 3'd7;

    // command operations
    localparam logic [1:0] OP_READ       = 2'd0;
    localparam logic [1:0] OP_WRITE      = 2'd1;
    localparam logic [1:0] OP_READ_CLEAR = 2'd2;

    // bucket operations in the meter and counter pipeline
    localparam logic [2:0] BUCKET_DESCRIPTOR    = 3'd0;
    localparam logic [2:0] BUCKET_REFRESH       = 3'd1;
    localparam logic [2:0] BUCKET_METER_READ    = 3'd2;
    localparam logic [2:0] BUCKET_METER_WRITE   = 3'd3;
    localparam logic [2:0] BUCKET_COUNTER_READ  = 3'd4;
    localparam logic [2:0] BUCKET_COUNTER_WRITE = 3'd5;
    localparam logic [2:0] BUCKET_COUNTER_CLEAR = 3'd6;

    // cycles from an operation entering the bucket engine to its registered color
    localparam int METER_LATENCY = 6;

    // cycles from a descriptor entering the classifier to its registered class
    localparam int CLASSIFY_LATENCY = 5;

    // slot scheduling
    localparam int REFRESH_INTERVAL_SLOTS = 8192;
    localparam int COMMAND_INTERVAL_SLOTS = 4096;
    localparam int VERDICT_FIFO_DEPTH     = 16;

endpackage
