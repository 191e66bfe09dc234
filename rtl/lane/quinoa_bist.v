// ==========================================================================
// quinoa_bist.v
// March C- test of the window store
// ==========================================================================

module quinoa_bist (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         bist_start,
    output reg          bist_done,
    output reg          bist_fail,
    output wire         running,
    input  wire         functional_idle,
    input  wire [191:0] capture_data,

    output reg          bist_enable,
    output reg          bist_select,
    output reg          bist_write,
    output reg  [7:0]   bist_address,
    output reg  [47:0]  bist_write_data
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] DRAIN  = 3'd1;
    localparam [2:0] ENTER  = 3'd2;
    localparam [2:0] SETTLE = 3'd3;
    localparam [2:0] RUN    = 3'd4;
    localparam [2:0] FINISH = 3'd5;
    localparam [2:0] LEAVE  = 3'd6;

    localparam [47:0] CHECKER_EVEN = {24{2'b01}};
    localparam [47:0] CHECKER_ODD  = {24{2'b10}};

    reg [2:0] state;
    reg [1:0] start_sample;
    reg [2:0] element;
    reg [7:0] address;
    reg       second;
    reg [1:0] pause;

    wire start = start_sample[0] & ~start_sample[1];

    // --------------------------------------------------------------------
    // March sequence
    // --------------------------------------------------------------------

    wire two_operations = (element != 3'd0) & (element != 3'd5);
    wire descending     = (element == 3'd3) | (element == 3'd4);
    wire reading        = two_operations ? ~second : (element == 3'd5);
    wire read_value     = (element == 3'd2) | (element == 3'd4);
    wire write_value    = (element == 3'd1) | (element == 3'd3);
    wire data_value     = reading ? read_value : write_value;
    wire step_address   = ~two_operations | second;
    wire last_address   = descending ? (address == 8'd0) : (address == 8'd255);
    wire last_element   = element == 3'd5;
    wire next_element   = step_address & last_address;
    wire next_down      = (element == 3'd2) | (element == 3'd3);
    wire polarity       = address[0] ^ data_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            start_sample <= 2'b00;
            element      <= 3'd0;
            address      <= 8'd0;
            second       <= 1'b0;
            pause        <= 2'd0;
            bist_done    <= 1'b0;
        end else begin
            start_sample <= {start_sample[0], bist_start};
            case (state)
                IDLE: begin
                    if (start) begin
                        state     <= DRAIN;
                        bist_done <= 1'b0;
                    end
                end
                DRAIN: begin
                    if (functional_idle)
                        state <= ENTER;
                end
                ENTER: begin
                    state <= SETTLE;
                end
                SETTLE: begin
                    state   <= RUN;
                    element <= 3'd0;
                    address <= 8'd0;
                    second  <= 1'b0;
                end
                RUN: begin
                    if (two_operations)
                        second <= ~second;
                    if (step_address & ~last_address)
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    if (next_element) begin
                        element <= element + 3'd1;
                        address <= next_down ? 8'd255 : 8'd0;
                    end
                    if (next_element & last_element) begin
                        state <= FINISH;
                        pause <= 2'd2;
                    end
                end
                FINISH: begin
                    pause <= pause - 2'd1;
                    if (pause == 2'd0) begin
                        state <= LEAVE;
                        pause <= 2'd1;
                    end
                end
                LEAVE: begin
                    pause <= pause - 2'd1;
                    if (pause == 2'd0) begin
                        state     <= IDLE;
                        bist_done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign running = (state != IDLE) | start;

    // --------------------------------------------------------------------
    // Test port registers
    // --------------------------------------------------------------------

    // The macro allows no access in the cycle before or after a change of
    // its test enable, so ENTER, SETTLE and FINISH keep the port idle.
    wire enable_next = (state == ENTER) | (state == SETTLE) | (state == RUN) | (state == FINISH);
    wire access_next = state == RUN;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_select <= 1'b0;
            bist_write  <= 1'b0;
        end else begin
            bist_enable <= enable_next;
            bist_select <= access_next;
            bist_write  <= access_next & ~reading;
        end
    end

    always @(posedge clk) begin
        if (access_next) begin
            bist_address    <= address;
            bist_write_data <= polarity ? CHECKER_ODD : CHECKER_EVEN;
        end
    end

    // --------------------------------------------------------------------
    // Read check
    // --------------------------------------------------------------------

    // Read data is in the capture registers two cycles after the access.
    reg [2:0] check_valid;
    reg [2:0] check_polarity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid    <= 3'd0;
            check_polarity <= 3'd0;
        end else begin
            check_valid    <= {check_valid[1:0], access_next & reading};
            check_polarity <= {check_polarity[1:0], polarity};
        end
    end

    wire [47:0]  expected_word = check_polarity[2] ? CHECKER_ODD : CHECKER_EVEN;
    wire [191:0] expected      = {4{expected_word}};
    wire         mismatch      = capture_data != expected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_fail <= 1'b0;
        else if ((state == IDLE) & start)
            bist_fail <= 1'b0;
        else if (check_valid[2] & mismatch)
            bist_fail <= 1'b1;
    end

endmodule
