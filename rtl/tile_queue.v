// Tile queue, status flags and packet counters of the core domain. A push
// is refused when the queue already holds four descriptors (PUSH_FULL) or
// the descriptor is malformed (BAD_DESC). Sticky flags clear on a write of
// 1, and a flag set in the same cycle stays set. The pop at a tile start is
// registered to keep the input handshake off the level counter, which is
// safe because the tile sequencer holds its own copy of the descriptor.
module tile_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write,
    input  wire [3:0]  write_index,
    input  wire [23:0] write_data,
    input  wire [3:0]  read_index,
    output reg  [31:0] read_data,
    output wire        clear,
    input  wire        pop,
    output wire        head_valid,
    output wire [1:0]  head_op,
    output wire [10:0] head_length_a,
    output wire [10:0] head_length_b,
    input  wire        frame_error_a,
    input  wire        frame_error_b,
    input  wire        halted,
    input  wire        overflow_seen,
    input  wire        packet_sent,
    input  wire        packet_flagged
);

    localparam [3:0] QUEUE_PUSH = 4'd4;
    localparam [3:0] QUEUE_LEVEL = 4'd5;
    localparam [3:0] STATUS = 4'd6;
    localparam [3:0] CONTROL = 4'd7;
    localparam [3:0] TILE_COUNT = 4'd8;
    localparam [3:0] ERROR_COUNT = 4'd9;

    reg [23:0] slot [0:3];
    reg [1:0]  read_slot;
    reg [1:0]  write_slot;
    reg [2:0]  level;
    reg [4:0]  flags;
    reg [3:0]  in_flight;
    reg [31:0] tile_count;
    reg [31:0] error_count;
    reg        pop_late;

    // Register writes
    wire push = write & (write_index == QUEUE_PUSH);
    wire [1:0]  push_op = write_data[23:22];
    wire [10:0] push_length_a = write_data[21:11];
    wire [10:0] push_length_b = write_data[10:0];
    wire full = level[2];
    wire bad = (push_op == 2'd3) | (push_length_a > 11'd1920) | (push_length_b > 11'd1920);
    wire accept = push & ~full & ~bad;
    wire take = pop_late & (level != 3'd0);

    assign clear = write & (write_index == CONTROL) & write_data[0];

    wire [4:0] clear_flags = (write & (write_index == STATUS)) ? write_data[4:0] : 5'd0;
    wire [4:0] set_flags = {push & bad, push & full, overflow_seen, frame_error_b, frame_error_a};

    // Queue
    always @(posedge clk) begin
        if (accept) begin
            slot[write_slot] <= write_data[23:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pop_late <= 1'b0;
        end else begin
            pop_late <= pop;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_slot <= 2'd0;
            write_slot <= 2'd0;
            level <= 3'd0;
        end else if (clear) begin
            read_slot <= 2'd0;
            write_slot <= 2'd0;
            level <= 3'd0;
        end else begin
            if (accept) begin
                write_slot <= write_slot + 2'd1;
            end
            if (take) begin
                read_slot <= read_slot + 2'd1;
            end
            level <= level + {2'd0, accept} - {2'd0, take};
        end
    end

    assign head_valid = (level != 3'd0);
    assign {head_op, head_length_a, head_length_b} = slot[read_slot];

    // Status and counters
    always @(posedge clk) begin
        if (!rst_n) begin
            flags <= 5'd0;
            in_flight <= 4'd0;
            tile_count <= 32'd0;
            error_count <= 32'd0;
        end else begin
            flags <= (flags & ~clear_flags) | set_flags;
            in_flight <= in_flight + {3'd0, pop_late} - {3'd0, packet_sent};
            if (packet_sent) begin
                tile_count <= tile_count + 32'd1;
            end
            if (packet_flagged) begin
                error_count <= error_count + 32'd1;
            end
        end
    end

    // Register reads
    always @(*) begin
        case (read_index)
            QUEUE_LEVEL: read_data = {29'd0, level};
            STATUS: read_data = {23'd0, in_flight != 4'd0, 2'd0, halted, flags};
            TILE_COUNT: read_data = tile_count;
            ERROR_COUNT: read_data = error_count;
            default: read_data = 32'd0;
        endcase
    end

endmodule
