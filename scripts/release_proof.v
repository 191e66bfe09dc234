// ==========================================================================
// release_proof.v
// Lane with its release rule, for the lane's proof
// ==========================================================================

`include "quinoa_defs.vh"

module quinoa_release_proof #(
    parameter  FRACTION_BITS = `QUINOA_FRACTION_BITS,
    localparam WORK_BITS     = 4 * (FRACTION_BITS + 4) + 55
) (
    input wire                 clk,
    input wire                 rst_n,
    input wire                 load_valid,
    input wire                 load_first,
    input wire [1:0]           load_slot,
    input wire [191:0]         load_data,
    input wire                 work_valid,
    input wire [WORK_BITS-1:0] work_data,
    input wire                 pixel_ready,
    input wire                 bist_start
);

    // work item fields, as the dispatcher places them
    localparam SMALL = WORK_BITS - 20;
    localparam SLOT  = WORK_BITS - 19;
    localparam LAST  = WORK_BITS - 1;

    wire       load_ready;
    wire       work_credit;
    wire       work_release;
    wire [1:0] work_release_slot;

    // functional operation
    quinoa_lane u_lane (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (4'd0),
        .scan_out          (),
        .load_valid        (load_valid),
        .load_ready        (load_ready),
        .load_first        (load_first),
        .load_slot         (load_slot),
        .load_data         (load_data),
        .work_valid        (work_valid),
        .work_data         (work_data),
        .work_credit       (work_credit),
        .work_release      (work_release),
        .work_release_slot (work_release_slot),
        .pixel_valid       (),
        .pixel_ready       (pixel_ready),
        .pixel_data        (),
        .bist_start        (bist_start),
        .bist_done         (),
        .bist_fail         (),
        .busy              ()
    );

    quinoa_release_rule u_rule (
        .clk           (clk),
        .rst_n         (rst_n),
        .load_valid    (load_valid),
        .load_ready    (load_ready),
        .load_first    (load_first),
        .load_slot     (load_slot),
        .work_valid    (work_valid),
        .work_small    (work_data[SMALL]),
        .work_last     (work_data[LAST]),
        .work_slot     (work_data[SLOT +: 2]),
        .work_credit   (work_credit),
        .release_valid (work_release),
        .release_slot  (work_release_slot)
    );

endmodule
