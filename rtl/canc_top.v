// Canceller: re-estimation, gain store and subtraction, never both at once

module canc_top (
    input              clk,
    input              rst,
    input              scan_en,
    input       [10:0] win_base,
    input      [511:0] cfg_pre_code,
    input       [15:0] cfg_data_code,
    input              cancel_abort,
    input              reest_start,
    input        [2:0] reest_index,
    input       [13:0] reest_lag,
    input       [14:0] reest_tau_seg,
    output             reest_done,
    input              sub_start,
    input        [2:0] sub_index,
    input       [13:0] sub_lag,
    input       [14:0] sub_tau_seg,
    output             sub_done,
    output             reest_req,
    output      [10:0] reest_addr,
    input              reest_stall,
    input      [127:0] reest_rdata,
    input              reest_rvalid,
    output             sub_rd_req,
    output      [10:0] sub_rd_addr,
    output             sub_wr_req,
    output      [10:0] sub_wr_addr,
    output     [127:0] sub_wr_data,
    input              sub_stall,
    input      [127:0] sub_rdata,
    input              sub_rvalid,
    output             q_rd_req,
    output       [7:0] q_rd_addr,
    input              q_rd_gnt,
    input       [31:0] q_rdata
);

    // index of the burst in work
    reg [2:0] reest_slot;
    reg [2:0] sub_slot;

    always @(posedge clk)
        if (rst) begin
            reest_slot <= 3'd0;
            sub_slot <= 3'd0;
        end else begin
            if (reest_start)
                reest_slot <= reest_index;
            if (sub_start)
                sub_slot <= sub_index;
        end

    // re-encoded bits, for whichever of the two runs
    wire        reest_active;
    wire        sub_active;
    wire        reest_advance;
    wire        sub_advance;
    wire [31:0] bits_current;
    wire [31:0] bits_next;
    wire        bits_current_valid;
    wire        bits_next_valid;
    wire  [3:0] bits_index;
    wire  [7:0] bits_covered;

    canc_bits u_bits (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(reest_start || sub_start),
        .stop(reest_done || sub_done),
        .slot(sub_start ? sub_index : reest_index),
        .advance(reest_active ? reest_advance : sub_advance),
        .current_word(bits_current),
        .next_word(bits_next),
        .current_valid(bits_current_valid),
        .next_valid(bits_next_valid),
        .current_index(bits_index),
        .covered(bits_covered),
        .q_rd_req(q_rd_req),
        .q_rd_addr(q_rd_addr),
        .q_rd_gnt(q_rd_gnt),
        .q_rdata(q_rdata)
    );

    // chip values, for whichever of the two runs
    wire [9:0] reest_group;
    wire [9:0] sub_group;
    wire [3:0] code_chips;

    desp_code u_code (
        .group(reest_active ? reest_group : sub_group),
        .preamble_code(cfg_pre_code),
        .data_code(cfg_data_code),
        .chips(code_chips)
    );

    // re-estimation
    wire        gain_write;
    wire [15:0] gain_value;

    canc_reest u_reest (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(reest_start),
        .abort(cancel_abort),
        .lag(reest_lag),
        .tau_segments(reest_tau_seg),
        .win_base(win_base),
        .code_group(reest_group),
        .code_chips(code_chips),
        .reest_req(reest_req),
        .reest_addr(reest_addr),
        .reest_stall(reest_stall),
        .reest_rdata(reest_rdata),
        .reest_rvalid(reest_rvalid),
        .bits_current(bits_current),
        .bits_next(bits_next),
        .bits_current_valid(bits_current_valid),
        .bits_next_valid(bits_next_valid),
        .bits_index(bits_index),
        .bits_advance(reest_advance),
        .gain_write(gain_write),
        .gain_value(gain_value),
        .active(reest_active),
        .done(reest_done)
    );

    // gains
    wire [79:0] gains;

    canc_gains u_gains (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .write(gain_write),
        .write_index(reest_slot),
        .write_value(gain_value),
        .read_index(sub_slot),
        .gains(gains)
    );

    // subtraction
    canc_sub u_sub (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(sub_start),
        .abort(cancel_abort),
        .lag(sub_lag),
        .tau_segments(sub_tau_seg),
        .win_base(win_base),
        .gains(gains),
        .code_group(sub_group),
        .code_chips(code_chips),
        .bits_current(bits_current),
        .bits_next(bits_next),
        .bits_index(bits_index),
        .bits_covered(bits_covered),
        .bits_advance(sub_advance),
        .sub_rd_req(sub_rd_req),
        .sub_rd_addr(sub_rd_addr),
        .sub_wr_req(sub_wr_req),
        .sub_wr_addr(sub_wr_addr),
        .sub_wr_data(sub_wr_data),
        .sub_stall(sub_stall),
        .sub_rdata(sub_rdata),
        .sub_rvalid(sub_rvalid),
        .active(sub_active),
        .done(sub_done)
    );

    one_at_a_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(reest_active && sub_active));

endmodule
