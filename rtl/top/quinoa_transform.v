// ==========================================================================
// quinoa_transform.v
// Transform unit, two fields per output pixel
// ==========================================================================

`include "quinoa_defs.vh"

module quinoa_transform #(
    parameter FRACTION_BITS = `QUINOA_FRACTION_BITS
) (
    clk,
    rst_n,
    request_valid,
    request_x,
    request_y,
    request_origin_x,
    request_origin_y,
    request_shape,
    request_small,
    request_slot,
    request_bank,
    request_lane,
    request_tag,
    request_index,
    request_last,
    bank0_coefficients,
    bank1_coefficients,
    result_valid,
    result_lane,
    result_bank,
    result_last,
    result_work,
    busy
);

    localparam POSITION_BITS = FRACTION_BITS + 4;
    localparam WORK_BITS     = 2 * (10 + POSITION_BITS) + 2 * (5 + POSITION_BITS) + 25;
    localparam P             = POSITION_BITS;

    // The work item width follows FRACTION_BITS, so the ports are declared
    // after it.
    input  wire                  clk;
    input  wire                  rst_n;
    input  wire                  request_valid;
    input  wire [10:0]           request_x;
    input  wire [9:0]            request_y;
    input  wire [11:0]           request_origin_x;
    input  wire [11:0]           request_origin_y;
    input  wire                  request_shape;
    input  wire                  request_small;
    input  wire [1:0]            request_slot;
    input  wire                  request_bank;
    input  wire [1:0]            request_lane;
    input  wire [8:0]            request_tag;
    input  wire [6:0]            request_index;
    input  wire                  request_last;
    input  wire [575:0]          bank0_coefficients;
    input  wire [575:0]          bank1_coefficients;
    output wire                  result_valid;
    output reg  [1:0]            result_lane;
    output reg                   result_bank;
    output reg                   result_last;
    output reg  [WORK_BITS-1:0]  result_work;
    output wire                  busy;

    // ======================================================================
    // Request timing
    // ======================================================================

    // Bit k is high k cycles after a request.
    reg [15:1] stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 15'd0;
        else
            stage_valid <= {stage_valid[14:1], request_valid};
    end

    assign busy         = |stage_valid;
    assign result_valid = stage_valid[15];

    // ======================================================================
    // Request fields
    // ======================================================================

    // Requests are two or more cycles apart, so each copy loads every
    // second cycle of a request's way through the unit and holds for two.
    wire [21:0] coordinate_request;
    wire [23:0] origin_request;
    wire [23:0] item_request;

    assign coordinate_request = {request_bank, request_y, request_x};
    assign origin_request     = {request_origin_y, request_origin_x};
    assign item_request       = {request_last, request_tag, request_index, request_slot, request_small, request_shape, request_bank, request_lane};

    reg [21:0] coordinate_0;
    reg [21:0] coordinate_1;
    reg [21:0] coordinate_2;
    reg [23:0] origin_0;
    reg [23:0] origin_1;
    reg [23:0] origin_2;
    reg [23:0] origin_3;
    reg [23:0] origin_4;
    reg [23:0] item_0;
    reg [23:0] item_1;
    reg [23:0] item_2;
    reg [23:0] item_3;
    reg [23:0] item_4;
    reg [23:0] item_5;
    reg [23:0] item_6;

    always @(posedge clk) begin
        if (request_valid) begin
            coordinate_0 <= coordinate_request;
            origin_0     <= origin_request;
            item_0       <= item_request;
        end
        if (stage_valid[2]) begin
            coordinate_1 <= coordinate_0;
            origin_1     <= origin_0;
            item_1       <= item_0;
        end
        if (stage_valid[4]) begin
            coordinate_2 <= coordinate_1;
            origin_2     <= origin_1;
            item_2       <= item_1;
        end
        if (stage_valid[6]) begin
            origin_3 <= origin_2;
            item_3   <= item_2;
        end
        if (stage_valid[8]) begin
            origin_4 <= origin_3;
            item_4   <= item_3;
        end
        if (stage_valid[10])
            item_5 <= item_4;
        if (stage_valid[12])
            item_6 <= item_5;
    end

    // ======================================================================
    // Field pipeline
    // ======================================================================

    // The current field passes a field stage one cycle before the previous
    // field, so the later of the two valid bits selects the previous field.
    wire signed [P+17:0] quotient_u;
    wire signed [P+17:0] quotient_v;
    wire                 quotient_usable;

    quinoa_transform_field #(
        .POSITION_BITS      (POSITION_BITS)
    ) u_field (
        .clk                (clk),
        .denominator_x      (coordinate_0[10:0]),
        .denominator_y      (coordinate_0[20:11]),
        .denominator_bank   (coordinate_0[21]),
        .denominator_field  (stage_valid[2]),
        .numerator_x        (coordinate_2[10:0]),
        .numerator_y        (coordinate_2[20:11]),
        .numerator_bank     (coordinate_2[21]),
        .numerator_field    (stage_valid[6]),
        .bank0_coefficients (bank0_coefficients),
        .bank1_coefficients (bank1_coefficients),
        .quotient_u         (quotient_u),
        .quotient_v         (quotient_v),
        .quotient_usable    (quotient_usable)
    );

    // ======================================================================
    // Pixel stages
    // ======================================================================

    wire signed [P+9:0] position_u;
    wire signed [P+9:0] position_v;
    wire signed [P+4:0] step_u;
    wire signed [P+4:0] step_v;
    wire        [3:0]   taps_minus_one;

    quinoa_transform_pixel #(
        .FRACTION_BITS      (FRACTION_BITS)
    ) u_pixel (
        .clk                (clk),
        .hold_enable        (stage_valid[9]),
        .velocity_enable    (stage_valid[10]),
        .length_enable      (stage_valid[11]),
        .taps_enable        (stage_valid[12]),
        .step_enable        (stage_valid[13]),
        .second_step        (stage_valid[14]),
        .quotient_u         (quotient_u),
        .quotient_v         (quotient_v),
        .quotient_usable    (quotient_usable),
        .origin_x           (origin_4[11:0]),
        .origin_y           (origin_4[23:12]),
        .position_u         (position_u),
        .position_v         (position_v),
        .step_u             (step_u),
        .step_v             (step_v),
        .taps_minus_one     (taps_minus_one)
    );

    // ======================================================================
    // Result
    // ======================================================================

    always @(posedge clk) begin
        if (stage_valid[14]) begin
            result_work <= {item_6[23:3], taps_minus_one, step_v, step_u, position_v, position_u};
            result_lane <= item_6[1:0];
            result_bank <= item_6[2];
            result_last <= item_6[23];
        end
    end

endmodule
