// Read order check of one result bank, placed in the fakeram_256x128 model
`timescale 1ns/1ps

// The drain asks for a lane's results one row at a time from row 0 up, and
// the merge writes a tile's results before its drain begins. A read is
// therefore at row 0 or at the row after the last read, a read in the cycle
// right after another read is at the next row, and the first read after a
// write is at row 0. Any other read was not asked for, and the run stops.
//
// Plain Verilog-2005 keeps the check usable in Icarus, so the bank cannot
// see its partner bank or the testbench. It arms itself once the clock has
// run 48 cycles at one period with no write and the address at row 0. A reset
// gives that, because a lane writes no result before the reset has ended and
// a tile has been loaded and split. It stands down whenever the clock period
// changes, since that happens only on a switch to or from the test clocks,
// and scan shift can leave a netlist's lane in any state. The 48 cycles also
// keep it disarmed through the short stretches of mission mode that the
// testbench runs between scan phases, before the next reset.
module result_bank_check (
    input wire       clk,
    input wire       ce_in,
    input wire       we_in,
    input wire [7:0] addr_in
);

    localparam QUIET_CYCLES = 48;

    reg      armed = 1'b0;
    integer  quiet = 0;
    reg      edge_seen = 1'b0;
    reg      period_seen = 1'b0;
    realtime edge_at = 0.0;
    realtime period = 0.0;
    realtime interval;
    reg      steady;
    reg      known;

    reg       read_before = 1'b0;
    reg       row_valid = 1'b0;
    reg       written = 1'b0;
    reg [7:0] last_row = 8'd0;
    reg [7:0] next_row;

    always @(posedge clk) begin
        // Clock period
        interval = $realtime - edge_at;
        steady = period_seen && interval > 0.99 * period && interval < 1.01 * period;
        period_seen = edge_seen;
        period = interval;
        edge_at = $realtime;
        edge_seen = 1'b1;

        // Arming
        known = (^{ce_in, we_in, addr_in} !== 1'bx);
        if (!steady || !known) begin
            armed = 1'b0;
            quiet = 0;
        end else if (!armed) begin
            if (we_in == 1'b0 && addr_in == 8'd0)
                quiet = quiet + 1;
            else
                quiet = 0;
            if (quiet >= QUIET_CYCLES)
                armed = 1'b1;
        end
        if (!armed) begin
            read_before = 1'b0;
            row_valid = 1'b0;
            written = 1'b0;
        end

        // Order of the accesses
        if (armed && ce_in && we_in) begin
            written = 1'b1;
            row_valid = 1'b0;
            read_before = 1'b0;
        end else if (armed && ce_in) begin
            next_row = last_row + 8'd1;
            if (read_before && addr_in != next_row) begin
                $display("ERROR at %0.3f ns: %m: result bank read at row %0d in the cycle after row %0d",
                         $realtime, addr_in, last_row);
                $finish;
            end
            if (addr_in != 8'd0 && written) begin
                $display("ERROR at %0.3f ns: %m: result bank read at row %0d after a write", $realtime, addr_in);
                $finish;
            end
            if (addr_in != 8'd0 && !written && !(row_valid && addr_in == next_row)) begin
                if (row_valid)
                    $display("ERROR at %0.3f ns: %m: result bank read at row %0d after row %0d",
                             $realtime, addr_in, last_row);
                else
                    $display("ERROR at %0.3f ns: %m: result bank read at row %0d before row 0", $realtime, addr_in);
                $finish;
            end
            last_row = addr_in;
            row_valid = 1'b1;
            written = 1'b0;
            read_before = 1'b1;
        end else begin
            read_before = 1'b0;
        end
    end

endmodule
