// ==========================================================================
// quinoa_work_queue.v
// Work port register and 16-item work queue
// ==========================================================================

module quinoa_work_queue #(
    parameter WORK_BITS = 93
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 work_valid,
    input  wire [WORK_BITS-1:0] work_data,
    output reg                  work_credit,

    input  wire                 take,
    output wire                 available,
    output wire [WORK_BITS-1:0] head,
    output wire                 holding
);

    localparam DEPTH = 16;

    reg                 port_valid;
    reg [WORK_BITS-1:0] port_data;
    reg [WORK_BITS-1:0] items [0:DEPTH-1];
    reg [3:0]           write_pointer;
    reg [3:0]           read_pointer;
    reg [4:0]           count;

    // --------------------------------------------------------------------
    // Port register
    // --------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= work_valid;
    end

    always @(posedge clk) begin
        if (work_valid)
            port_data <= work_data;
    end

    // --------------------------------------------------------------------
    // Queue
    // --------------------------------------------------------------------

    always @(posedge clk) begin
        if (port_valid)
            items[write_pointer] <= port_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
            work_credit   <= 1'b0;
        end else begin
            if (port_valid)
                write_pointer <= write_pointer + 4'd1;
            if (take)
                read_pointer <= read_pointer + 4'd1;
            count       <= count + {4'd0, port_valid} - {4'd0, take};
            work_credit <= take;
        end
    end

    assign available = count != 5'd0;
    assign head      = items[read_pointer];
    assign holding   = port_valid | available;

    // --------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------

    queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) port_valid |-> count < DEPTH);
    queue_underflow: assert property (@(posedge clk) disable iff (!rst_n) take |-> available);

endmodule
