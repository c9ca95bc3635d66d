// Drain tracker for the DRAIN command. At the start it records every busy
// context. A recorded context hands its finished lookup to its group's done
// register, which passes it on in order through the next-hop wait and read
// stages, so from then on the group only has to count the reads down to and
// including that lookup.
module lpm_drain #(
    parameter CONTEXTS = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  start,
    input  wire [4*CONTEXTS-1:0] context_busy,
    input  wire [4*CONTEXTS-1:0] context_done,
    input  wire [3:0]            result_valid,
    output wire                  busy
);

    reg  [4*CONTEXTS-1:0] recorded;
    reg  [2:0]            in_order [0:3];
    reg  [2:0]            pending [0:3];
    wire [3:0]            group_picked;
    wire [3:0]            recorded_picked;
    wire [3:0]            group_pending;

    // Recorded contexts
    always @(posedge clk) begin
        if (rst) begin
            recorded <= {4*CONTEXTS{1'b0}};
        end else if (start) begin
            recorded <= context_busy & ~context_done;
        end else begin
            recorded <= recorded & ~context_done;
        end
    end

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            assign group_picked[group] = |context_done[CONTEXTS*group +: CONTEXTS];
            assign recorded_picked[group] = |(context_done[CONTEXTS*group +: CONTEXTS] & recorded[CONTEXTS*group +: CONTEXTS]);

            // Lookups between the done register and the next-hop read
            always @(posedge clk) begin
                if (rst) begin
                    in_order[group] <= 3'd0;
                end else begin
                    in_order[group] <= in_order[group] + {2'b00, group_picked[group]} - {2'b00, result_valid[group]};
                end
            end

            // Reads still to come before the group's last recorded lookup
            always @(posedge clk) begin
                if (rst) begin
                    pending[group] <= 3'd0;
                end else if (start) begin
                    pending[group] <= in_order[group] + {2'b00, group_picked[group]} - {2'b00, result_valid[group]};
                end else if (recorded_picked[group]) begin
                    pending[group] <= in_order[group] + 3'd1 - {2'b00, result_valid[group]};
                end else if (pending[group] != 3'd0) begin
                    pending[group] <= pending[group] - {2'b00, result_valid[group]};
                end
            end

            assign group_pending[group] = (pending[group] != 3'd0);
        end
    endgenerate

    assign busy = (recorded != {4*CONTEXTS{1'b0}}) || (group_pending != 4'b0000);

endmodule
