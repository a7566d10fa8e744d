// CHAMOLI-PMU top level: input slices, tile sequencing, skip store and
// splitter, distributor, four merge lanes, drain, register port and test
// clocks. The scan chains are stitched by the flow, so scan_out is driven
// here only by the lanes' own ports and the top's chains read 0.
module chamoli_pmu (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [255:0] s_axis_a_tdata,
    input  wire [31:0]  s_axis_a_tkeep,
    input  wire         s_axis_a_tuser,
    input  wire         s_axis_a_tlast,
    input  wire         s_axis_a_tvalid,
    output wire         s_axis_a_tready,
    input  wire [255:0] s_axis_b_tdata,
    input  wire [31:0]  s_axis_b_tkeep,
    input  wire         s_axis_b_tuser,
    input  wire         s_axis_b_tlast,
    input  wire         s_axis_b_tvalid,
    output wire         s_axis_b_tready,
    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire         m_axis_tuser,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         test_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [65:0]  scan_in,
    output wire [65:0]  scan_out,
    output wire         test_frame
);

    // Clocks and resets
    wire       clk;
    wire       clk_reg;
    wire [3:0] clk_lane;
    wire       port_rst_n;
    wire       rst_n;
    wire       rst_reg_n;
    wire       core_rst_reg_n;
    reg  [3:0] lane_rst_n;

    test_clkgen u_test_clkgen (
        .test_clk     (test_clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .core_clk     (core_clk),
        .reg_clk      (reg_clk),
        .test_frame   (test_frame),
        .clk_core_top (clk),
        .clk_reg_top  (clk_reg),
        .clk_lane     (clk_lane)
    );

    // The stream handshakes are forced low by u_core_reset alone, whose
    // output drives only those gates and the second synchronizer, so the
    // gates never sit behind the reset tree of the logic. The second
    // synchronizer drives that tree and releases two edges later. Its clear
    // comes from the first, so synthesis cannot merge the two.
    reset_sync u_core_reset (
        .clk         (clk),
        .rst_n_async (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (port_rst_n)
    );

    reset_sync u_core_logic_reset (
        .clk         (clk),
        .rst_n_async (port_rst_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n)
    );

    reset_sync u_reg_reset (
        .clk         (clk_reg),
        .rst_n_async (reg_rst_n),
        .test_mode   (test_mode),
        .rst_n       (rst_reg_n)
    );

    // Core reset as seen on reg_clk, for the register port's acknowledge and
    // its hold on a taken core access
    reset_sync u_core_reset_reg_clk (
        .clk         (clk_reg),
        .rst_n_async (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_reg_n)
    );

    // One reset flop per lane, placed at the lane. Each lane's flop is fed
    // from the one before, so the four stay distinct and the lanes leave
    // reset one cycle apart.
    always @(posedge clk) begin
        lane_rst_n <= {lane_rst_n[2:0], rst_n};
    end

    // Input slices
    wire         a_fire;
    wire         a_fire_last;
    wire         a_accept_next;
    wire         a_valid;
    wire [255:0] a_data;
    wire [3:0]   a_keep;
    wire         a_user;
    wire         a_last;
    wire         a_pop;
    wire         b_fire;
    wire         b_fire_last;
    wire         b_accept_next;
    wire         b_valid;
    wire [255:0] b_data;
    wire [3:0]   b_keep;
    wire         b_user;
    wire         b_last;
    wire         b_pop;
    wire         discard_next;
    wire         flush;

    // Only the first keep bit of each entry is read
    wire unused_keep_bits = ^{s_axis_a_tkeep[31:25], s_axis_a_tkeep[23:17], s_axis_a_tkeep[15:9], s_axis_a_tkeep[7:1],
                              s_axis_b_tkeep[31:25], s_axis_b_tkeep[23:17], s_axis_b_tkeep[15:9], s_axis_b_tkeep[7:1]};

    stream_in u_stream_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .port_rst_n   (port_rst_n),
        .scan_en      (scan_en),
        .s_tdata      (s_axis_a_tdata),
        .s_tkeep      ({s_axis_a_tkeep[24], s_axis_a_tkeep[16], s_axis_a_tkeep[8], s_axis_a_tkeep[0]}),
        .s_tuser      (s_axis_a_tuser),
        .s_tlast      (s_axis_a_tlast),
        .s_tvalid     (s_axis_a_tvalid),
        .s_tready     (s_axis_a_tready),
        .accept_next  (a_accept_next),
        .discard_next (discard_next),
        .flush        (flush),
        .fire         (a_fire),
        .fire_last    (a_fire_last),
        .out_valid    (a_valid),
        .out_data     (a_data),
        .out_keep     (a_keep),
        .out_user     (a_user),
        .out_last     (a_last),
        .out_pop      (a_pop)
    );

    stream_in u_stream_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .port_rst_n   (port_rst_n),
        .scan_en      (scan_en),
        .s_tdata      (s_axis_b_tdata),
        .s_tkeep      ({s_axis_b_tkeep[24], s_axis_b_tkeep[16], s_axis_b_tkeep[8], s_axis_b_tkeep[0]}),
        .s_tuser      (s_axis_b_tuser),
        .s_tlast      (s_axis_b_tlast),
        .s_tvalid     (s_axis_b_tvalid),
        .s_tready     (s_axis_b_tready),
        .accept_next  (b_accept_next),
        .discard_next (discard_next),
        .flush        (flush),
        .fire         (b_fire),
        .fire_last    (b_fire_last),
        .out_valid    (b_valid),
        .out_data     (b_data),
        .out_keep     (b_keep),
        .out_user     (b_user),
        .out_last     (b_last),
        .out_pop      (b_pop)
    );

    // Tile sequencing
    wire        head_valid;
    wire [1:0]  head_op;
    wire [10:0] head_length_a;
    wire [10:0] head_length_b;
    wire        queue_pop;
    wire        queue_clear;
    wire        halted;
    wire        frame_error_a;
    wire        frame_error_b;
    wire        flag_room;
    wire        tile_end;
    wire        tile_flag;
    wire        parity;
    wire        skip_start;
    wire        a_skip_valid;
    wire        a_skip_done;
    wire        b_skip_valid;
    wire        b_skip_done;
    wire        skip_busy;
    wire        prepare;
    wire [5:0]  count_a;
    wire [5:0]  count_b;
    wire        split_go;
    wire        split_cancel;
    wire [1:0]  tile_op;
    wire        a_post_valid;
    wire        a_post_ready;
    wire [3:0]  a_post_keep;
    wire        a_post_last;
    wire        b_post_valid;
    wire        b_post_ready;
    wire [3:0]  b_post_keep;
    wire        b_post_last;

    tile_control u_tile_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .head_valid    (head_valid),
        .head_op       (head_op),
        .head_length_a (head_length_a),
        .head_length_b (head_length_b),
        .pop           (queue_pop),
        .clear         (queue_clear),
        .halted        (halted),
        .frame_error_a (frame_error_a),
        .frame_error_b (frame_error_b),
        .flag_room     (flag_room),
        .tile_end      (tile_end),
        .tile_flag     (tile_flag),
        .a_fire        (a_fire),
        .a_fire_last   (a_fire_last),
        .a_accept_next (a_accept_next),
        .a_valid       (a_valid),
        .a_keep        (a_keep),
        .a_user        (a_user),
        .a_last        (a_last),
        .a_pop         (a_pop),
        .b_fire        (b_fire),
        .b_fire_last   (b_fire_last),
        .b_accept_next (b_accept_next),
        .b_valid       (b_valid),
        .b_keep        (b_keep),
        .b_user        (b_user),
        .b_last        (b_last),
        .b_pop         (b_pop),
        .discard_next  (discard_next),
        .flush         (flush),
        .parity        (parity),
        .skip_start    (skip_start),
        .a_skip_valid  (a_skip_valid),
        .a_skip_done   (a_skip_done),
        .b_skip_valid  (b_skip_valid),
        .b_skip_done   (b_skip_done),
        .skip_busy     (skip_busy),
        .prepare       (prepare),
        .count_a       (count_a),
        .count_b       (count_b),
        .split_go      (split_go),
        .split_cancel  (split_cancel),
        .tile_op       (tile_op),
        .a_post_valid  (a_post_valid),
        .a_post_ready  (a_post_ready),
        .a_post_keep   (a_post_keep),
        .a_post_last   (a_post_last),
        .b_post_valid  (b_post_valid),
        .b_post_ready  (b_post_ready),
        .b_post_keep   (b_post_keep),
        .b_post_last   (b_post_last)
    );

    // Skip tables and split
    wire        read_enable;
    wire [5:0]  read_index_a;
    wire [5:0]  read_index_b;
    wire [31:0] read_data_a;
    wire [31:0] read_data_b;
    wire        split_valid;
    wire        split_taken;
    wire [95:0] split_boundary;
    wire [2:0]  split_boundary_valid;

    skip_store u_skip_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .start        (skip_start),
        .parity       (parity),
        .a_valid      (a_skip_valid),
        .a_keep       (a_keep),
        .a_data       (a_data),
        .a_done       (a_skip_done),
        .b_valid      (b_skip_valid),
        .b_keep       (b_keep),
        .b_data       (b_data),
        .b_done       (b_skip_done),
        .busy         (skip_busy),
        .read_enable  (read_enable),
        .read_index_a (read_index_a),
        .read_index_b (read_index_b),
        .read_data_a  (read_data_a),
        .read_data_b  (read_data_b)
    );

    splitter u_splitter (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .prepare        (prepare),
        .count_a        (count_a),
        .count_b        (count_b),
        .go             (split_go),
        .cancel         (split_cancel),
        .read_enable    (read_enable),
        .read_index_a   (read_index_a),
        .read_index_b   (read_index_b),
        .read_data_a    (read_data_a),
        .read_data_b    (read_data_b),
        .result_valid   (split_valid),
        .result_taken   (split_taken),
        .boundary       (split_boundary),
        .boundary_valid (split_boundary_valid)
    );

    // Distribution to the lanes
    wire [3:0]    lane_tile_start;
    wire [7:0]    lane_tile_op;
    wire [3:0]    lane_idle;
    wire [3:0]    lane_overflow;
    wire [1023:0] ld_a_data;
    wire [15:0]   ld_a_mask;
    wire [3:0]    ld_a_last;
    wire [3:0]    ld_a_valid;
    wire [3:0]    ld_a_ready;
    wire [1023:0] ld_b_data;
    wire [15:0]   ld_b_mask;
    wire [3:0]    ld_b_last;
    wire [3:0]    ld_b_valid;
    wire [3:0]    ld_b_ready;
    wire [1023:0] dr_data;
    wire [15:0]   dr_mask;
    wire [3:0]    dr_last;
    wire [3:0]    dr_valid;
    wire [3:0]    dr_ready;

    distributor u_distributor (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .tile_op              (tile_op),
        .split_valid          (split_valid),
        .split_boundary       (split_boundary),
        .split_boundary_valid (split_boundary_valid),
        .split_taken          (split_taken),
        .a_valid              (a_post_valid),
        .a_ready              (a_post_ready),
        .a_data               (a_data),
        .a_keep               (a_post_keep),
        .a_last               (a_post_last),
        .b_valid              (b_post_valid),
        .b_ready              (b_post_ready),
        .b_data               (b_data),
        .b_keep               (b_post_keep),
        .b_last               (b_post_last),
        .lane_tile_start      (lane_tile_start),
        .lane_tile_op         (lane_tile_op),
        .lane_idle            (lane_idle),
        .ld_a_data            (ld_a_data),
        .ld_a_mask            (ld_a_mask),
        .ld_a_last            (ld_a_last),
        .ld_a_valid           (ld_a_valid),
        .ld_a_ready           (ld_a_ready),
        .ld_b_data            (ld_b_data),
        .ld_b_mask            (ld_b_mask),
        .ld_b_last            (ld_b_last),
        .ld_b_valid           (ld_b_valid),
        .ld_b_ready           (ld_b_ready)
    );

    // Merge lanes, with the top's own chains on scan bits 0 to 7
    assign scan_out[21:0] = 22'd0;

    wire unused_scan_bits = ^scan_in[21:0];

    merge_lane u_lane0 (
        .clk           (clk_lane[0]),
        .rst_n         (lane_rst_n[0]),
        .tile_op       (lane_tile_op[1:0]),
        .tile_start    (lane_tile_start[0]),
        .lane_idle     (lane_idle[0]),
        .lane_overflow (lane_overflow[0]),
        .ld_a_data     (ld_a_data[255:0]),
        .ld_a_mask     (ld_a_mask[3:0]),
        .ld_a_last     (ld_a_last[0]),
        .ld_a_valid    (ld_a_valid[0]),
        .ld_a_ready    (ld_a_ready[0]),
        .ld_b_data     (ld_b_data[255:0]),
        .ld_b_mask     (ld_b_mask[3:0]),
        .ld_b_last     (ld_b_last[0]),
        .ld_b_valid    (ld_b_valid[0]),
        .ld_b_ready    (ld_b_ready[0]),
        .dr_data       (dr_data[255:0]),
        .dr_mask       (dr_mask[3:0]),
        .dr_last       (dr_last[0]),
        .dr_valid      (dr_valid[0]),
        .dr_ready      (dr_ready[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[32:22]),
        .scan_out      (scan_out[32:22])
    );

    merge_lane u_lane1 (
        .clk           (clk_lane[1]),
        .rst_n         (lane_rst_n[1]),
        .tile_op       (lane_tile_op[3:2]),
        .tile_start    (lane_tile_start[1]),
        .lane_idle     (lane_idle[1]),
        .lane_overflow (lane_overflow[1]),
        .ld_a_data     (ld_a_data[511:256]),
        .ld_a_mask     (ld_a_mask[7:4]),
        .ld_a_last     (ld_a_last[1]),
        .ld_a_valid    (ld_a_valid[1]),
        .ld_a_ready    (ld_a_ready[1]),
        .ld_b_data     (ld_b_data[511:256]),
        .ld_b_mask     (ld_b_mask[7:4]),
        .ld_b_last     (ld_b_last[1]),
        .ld_b_valid    (ld_b_valid[1]),
        .ld_b_ready    (ld_b_ready[1]),
        .dr_data       (dr_data[511:256]),
        .dr_mask       (dr_mask[7:4]),
        .dr_last       (dr_last[1]),
        .dr_valid      (dr_valid[1]),
        .dr_ready      (dr_ready[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[43:33]),
        .scan_out      (scan_out[43:33])
    );

    merge_lane u_lane2 (
        .clk           (clk_lane[2]),
        .rst_n         (lane_rst_n[2]),
        .tile_op       (lane_tile_op[5:4]),
        .tile_start    (lane_tile_start[2]),
        .lane_idle     (lane_idle[2]),
        .lane_overflow (lane_overflow[2]),
        .ld_a_data     (ld_a_data[767:512]),
        .ld_a_mask     (ld_a_mask[11:8]),
        .ld_a_last     (ld_a_last[2]),
        .ld_a_valid    (ld_a_valid[2]),
        .ld_a_ready    (ld_a_ready[2]),
        .ld_b_data     (ld_b_data[767:512]),
        .ld_b_mask     (ld_b_mask[11:8]),
        .ld_b_last     (ld_b_last[2]),
        .ld_b_valid    (ld_b_valid[2]),
        .ld_b_ready    (ld_b_ready[2]),
        .dr_data       (dr_data[767:512]),
        .dr_mask       (dr_mask[11:8]),
        .dr_last       (dr_last[2]),
        .dr_valid      (dr_valid[2]),
        .dr_ready      (dr_ready[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[54:44]),
        .scan_out      (scan_out[54:44])
    );

    merge_lane u_lane3 (
        .clk           (clk_lane[3]),
        .rst_n         (lane_rst_n[3]),
        .tile_op       (lane_tile_op[7:6]),
        .tile_start    (lane_tile_start[3]),
        .lane_idle     (lane_idle[3]),
        .lane_overflow (lane_overflow[3]),
        .ld_a_data     (ld_a_data[1023:768]),
        .ld_a_mask     (ld_a_mask[15:12]),
        .ld_a_last     (ld_a_last[3]),
        .ld_a_valid    (ld_a_valid[3]),
        .ld_a_ready    (ld_a_ready[3]),
        .ld_b_data     (ld_b_data[1023:768]),
        .ld_b_mask     (ld_b_mask[15:12]),
        .ld_b_last     (ld_b_last[3]),
        .ld_b_valid    (ld_b_valid[3]),
        .ld_b_ready    (ld_b_ready[3]),
        .dr_data       (dr_data[1023:768]),
        .dr_mask       (dr_mask[15:12]),
        .dr_last       (dr_last[3]),
        .dr_valid      (dr_valid[3]),
        .dr_ready      (dr_ready[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[65:55]),
        .scan_out      (scan_out[65:55])
    );

    // Results
    wire overflow_seen;
    wire packet_sent;
    wire packet_flagged;

    drain u_drain (
        .clk            (clk),
        .rst_n          (rst_n),
        .port_rst_n     (port_rst_n),
        .scan_en        (scan_en),
        .dr_data        (dr_data),
        .dr_mask        (dr_mask),
        .dr_last        (dr_last),
        .dr_valid       (dr_valid),
        .dr_ready       (dr_ready),
        .lane_overflow  (lane_overflow),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .flag_push      (tile_end),
        .flag_value     (tile_flag),
        .flag_room      (flag_room),
        .overflow_seen  (overflow_seen),
        .packet_sent    (packet_sent),
        .packet_flagged (packet_flagged)
    );

    // Registers
    wire        core_request;
    wire [3:0]  core_index;
    wire        core_write;
    wire [23:0] core_data;
    wire        core_done;
    wire [31:0] core_read_data;
    wire        write_strobe;
    wire [3:0]  write_index;
    wire [23:0] write_data;
    wire [3:0]  read_index;
    wire [31:0] read_value;

    reg_port u_reg_port (
        .clk            (clk_reg),
        .rst_n          (rst_reg_n),
        .core_rst_n     (core_rst_reg_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .core_request   (core_request),
        .core_index     (core_index),
        .core_write     (core_write),
        .core_data      (core_data),
        .core_done      (core_done),
        .core_read_data (core_read_data)
    );

    reg_cdc u_reg_cdc (
        .clk_reg          (clk_reg),
        .rst_reg_n        (rst_reg_n),
        .rst_core_reg_n   (core_rst_reg_n),
        .request          (core_request),
        .index            (core_index),
        .write            (core_write),
        .data             (core_data),
        .done             (core_done),
        .read_data        (core_read_data),
        .clk_core         (clk),
        .rst_core_n       (rst_n),
        .core_write       (write_strobe),
        .core_write_index (write_index),
        .core_write_data  (write_data),
        .core_read_index  (read_index),
        .core_read_value  (read_value)
    );

    tile_queue u_tile_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .write          (write_strobe),
        .write_index    (write_index),
        .write_data     (write_data),
        .read_index     (read_index),
        .read_data      (read_value),
        .clear          (queue_clear),
        .pop            (queue_pop),
        .head_valid     (head_valid),
        .head_op        (head_op),
        .head_length_a  (head_length_a),
        .head_length_b  (head_length_b),
        .frame_error_a  (frame_error_a),
        .frame_error_b  (frame_error_b),
        .halted         (halted),
        .overflow_seen  (overflow_seen),
        .packet_sent    (packet_sent),
        .packet_flagged (packet_flagged)
    );

endmodule
