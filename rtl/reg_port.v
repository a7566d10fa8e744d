// Register port on reg_clk. A request is held, answered here for the
// register-domain addresses or through the clock crossing for the core ones,
// then acknowledged for one cycle, and reg_req is looked at again only after
// that cycle. The acknowledge of a core register is masked while the core
// domain is in reset, so a host that misses it still holds the request and
// we simply run the access again once the core is back. The mask comes from
// the core reset pin through its own synchronizer on reg_clk. A core access
// already taken when a register reset comes runs on to its end without an
// acknowledge, so it is made exactly once, unless the core domain is in reset
// too: then it is dropped at a reg_clk edge where both resets are seen, and
// reg_cdc drops its request at the same edge and keeps the core side from
// taking it until an edge later.
module reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        core_request,
    output wire [3:0]  core_index,
    output wire        core_write,
    output wire [23:0] core_data,
    input  wire        core_done,
    input  wire [31:0] core_read_data
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LOCAL = 2'd1;
    localparam [1:0] CORE = 2'd2;
    localparam [1:0] ANSWER = 2'd3;

    localparam [5:0] ID = 6'd0;
    localparam [5:0] TILE_OP = 6'd1;
    localparam [5:0] TILE_LEN_A = 6'd2;
    localparam [5:0] TILE_LEN_B = 6'd3;
    localparam [5:0] QUEUE_PUSH = 6'd4;

    localparam [31:0] ID_VALUE = 32'h43504D55;

    reg [1:0]  state;
    reg        ack;
    reg        core_answer;
    reg        cut;
    reg [31:0] answer;
    reg [5:0]  address;
    reg        writing;
    reg [23:0] data;

    // Staging registers of the next descriptor
    reg [1:0]  tile_op;
    reg [10:0] tile_length_a;
    reg [10:0] tile_length_b;

    wire [5:0] word = reg_addr[7:2];
    wire       core_address = (word >= 6'd4) & (word <= 6'd9);

    // No register uses the byte address or more than 24 bits of write data
    wire unused_request_bits = ^{reg_addr[1:0], reg_wdata[31:24]};

    // Request capture, where a push carries the staged descriptor across
    always @(posedge clk) begin
        if (state == IDLE) begin
            address <= word;
            writing <= reg_we;
            data <= (word == QUEUE_PUSH) ? {tile_op, tile_length_a, tile_length_b} : reg_wdata[23:0];
        end
    end

    // A taken core access outlives a register reset
    wire keep_access = (state == CORE) & core_rst_n;

    always @(posedge clk) begin
        if (!rst_n & !keep_access) begin
            state <= IDLE;
            ack <= 1'b0;
            core_answer <= 1'b0;
            cut <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (reg_req) begin
                        state <= core_address ? CORE : LOCAL;
                    end
                end
                LOCAL: begin
                    state <= ANSWER;
                    ack <= 1'b1;
                    core_answer <= 1'b0;
                end
                CORE: begin
                    if (core_done) begin
                        state <= (cut | ~rst_n) ? IDLE : ANSWER;
                        ack <= ~cut & rst_n;
                        core_answer <= 1'b1;
                        cut <= 1'b0;
                    end else if (!rst_n) begin
                        cut <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                    ack <= 1'b0;
                end
            endcase
        end
    end

    // Read data, 0 for writes and unlisted addresses
    reg [31:0] local_value;

    always @(*) begin
        case (address)
            ID: local_value = ID_VALUE;
            TILE_OP: local_value = {30'd0, tile_op};
            TILE_LEN_A: local_value = {21'd0, tile_length_a};
            TILE_LEN_B: local_value = {21'd0, tile_length_b};
            default: local_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (state == LOCAL) begin
            answer <= writing ? 32'd0 : local_value;
        end else if (core_done) begin
            answer <= writing ? 32'd0 : core_read_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_op <= 2'd0;
            tile_length_a <= 11'd0;
            tile_length_b <= 11'd0;
        end else if ((state == LOCAL) & writing) begin
            if (address == TILE_OP) begin
                tile_op <= data[1:0];
            end
            if (address == TILE_LEN_A) begin
                tile_length_a <= data[10:0];
            end
            if (address == TILE_LEN_B) begin
                tile_length_b <= data[10:0];
            end
        end
    end

    // core_rst_n falls with the pin, and that asynchronous fall is the only
    // path left from the core reset to this port. It can only remove an
    // acknowledge. It stays low until the second reg_clk edge after the pin
    // rises, which outlasts an acknowledge left over from before the reset,
    // and it has risen before any fresh answer, which needs an acknowledge
    // raised after the pin rose to pass the two-flop synchronizer and one
    // more edge.
    assign reg_ack = ack & rst_n & (~core_answer | core_rst_n);
    assign reg_rdata = answer & {32{reg_ack}};

    assign core_request = (state == CORE);
    assign core_index = address[3:0];
    assign core_write = writing;
    assign core_data = data;

endmodule
