module tcb_rule_match (
    input  logic [54:0] rule,
    input  logic [5:0]  dscp,
    input  logic [7:0]  protocol,
    input  logic [15:0] src_port,
    input  logic [15:0] dst_port,
    output logic        match
);

    // rule fields
    logic        rule_valid;
    logic [5:0]  dscp_value;
    logic [5:0]  dscp_mask;
    logic [7:0]  protocol_value;
    logic        protocol_any;
    logic        port_select;
    logic [15:0] port_low;
    logic [15:0] port_high;

    assign rule_valid     = rule[0];
    assign dscp_value     = rule[6:1];
    assign dscp_mask      = rule[12:7];
    assign protocol_value = rule[20:13];
    assign protocol_any   = rule[21];
    assign port_select    = rule[22];
    assign port_low       = rule[38:23];
    assign port_high      = rule[54:39];

    // field tests
    logic [15:0] port;
    logic        dscp_hit;
    logic        protocol_hit;
    logic        port_hit;

    assign port         = port_select ? dst_port : src_port;
    assign dscp_hit     = ((dscp ^ dscp_value) & dscp_mask) == 6'd0;
    assign protocol_hit = protocol_any || protocol == protocol_value;
    assign port_hit     = port >= port_low && port <= port_high;

    assign match = rule_valid && dscp_hit && protocol_hit && port_hit;

endmodule
