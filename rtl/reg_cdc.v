// Four-phase handshake carrying one core-register access from reg_clk to
// core_clk: req goes up with index and data held steady, the core performs
// the access and raises ack, and both fall before the next access. A core
// reset clears ack and holds the core side, so an access whose req is still
// up is performed once more after the reset. A register reset drops req only
// where the port has no access in progress, or where the port drops its
// access because it sees both resets, at the same reg_clk edge. After a core
// reset the core side takes req only once the port has seen the core reset
// high at a reg_clk edge, an edge after req took its last value, so the two
// sides agree on whether an access held over both resets is made.
module reg_cdc (
    input  wire        clk_reg,
    input  wire        rst_reg_n,
    input  wire        rst_core_reg_n,
    input  wire        request,
    input  wire [3:0]  index,
    input  wire        write,
    input  wire [23:0] data,
    output wire        done,
    output wire [31:0] read_data,
    input  wire        clk_core,
    input  wire        rst_core_n,
    output reg         core_write,
    output reg  [3:0]  core_write_index,
    output reg  [23:0] core_write_data,
    output wire [3:0]  core_read_index,
    input  wire [31:0] core_read_value
);

    reg        req;
    reg        ack;
    reg [31:0] read_hold;
    reg        open;

    wire ack_seen;
    wire req_seen;
    wire open_seen;

    // Both synchronizers run through every reset, so each side always sees
    // the other's true level
    sync_2ff u_ack_sync (
        .clk   (clk_reg),
        .rst_n (1'b1),
        .d     (ack),
        .q     (ack_seen)
    );

    sync_2ff u_req_sync (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (req),
        .q     (req_seen)
    );

    sync_2ff u_open_sync (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (open),
        .q     (open_seen)
    );

    // The port's view of the core reset, an edge late. It falls within a
    // reg_clk cycle of core_rst_n, while the core side is still held, and
    // rises an edge after the last edge at which the port can drop a taken
    // access.
    always @(posedge clk_reg) begin
        open <= rst_core_reg_n;
    end

    // Reg side: a new request waits for ack low, also after a register reset
    assign done = req & ack_seen;
    assign read_data = read_hold;

    always @(posedge clk_reg) begin
        if (!rst_reg_n & !(request & rst_core_reg_n)) begin
            req <= 1'b0;
        end else if (req) begin
            req <= ~ack_seen;
        end else begin
            req <= request & ~ack_seen;
        end
    end

    // Core side
    wire access = rst_core_n & open_seen & req_seen & ~ack;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            ack <= 1'b0;
            core_write <= 1'b0;
        end else begin
            ack <= req_seen & (ack | access);
            core_write <= access & write;
        end
    end

    // Index and data are steady while req is up
    always @(posedge clk_core) begin
        if (access & write) begin
            core_write_index <= index;
            core_write_data <= data;
        end
        if (access & ~write) begin
            read_hold <= core_read_value;
        end
    end

    assign core_read_index = index;

endmodule
