`timescale 1ps/1ps

package memory_fault_pkg;

    typedef enum int {
        NONE,
        STUCK_AT_0,
        STUCK_AT_1,
        TRANSITION_UP,
        COUPLING_INVERT,
        COUPLING_IDEMPOTENT,
        ADDRESS_ALIAS
    } fault_t;

endpackage

// single-port synchronous memory with one injectable fault
module memory_model #(
    parameter int ADDR_BITS = 8,
    parameter int DATA_BITS = 32
) (
    input  logic                 clk,
    input  logic                 ce,
    input  logic                 we,
    input  logic [ADDR_BITS-1:0] addr,
    input  logic [DATA_BITS-1:0] wdata,
    output logic [DATA_BITS-1:0] rdata
);

    import memory_fault_pkg::*;

    localparam int ROWS = 1 << ADDR_BITS;

    logic [DATA_BITS-1:0] cells [ROWS];

    fault_t fault = NONE;
    int     victim_address = 0;
    int     victim_bit = 0;
    int     aggressor_address = 0;
    int     reads = 0;
    int     writes = 0;

    // random contents, with a stuck cell already showing its fault
    task automatic fill_random();
        for (int row = 0; row < ROWS; row++) begin
            for (int word = 0; word < DATA_BITS; word += 32) begin
                cells[row][word +: 32] = $urandom;
            end
        end
        apply_stuck();
    endtask

    task automatic inject(fault_t kind, int victim, int bit_index, int aggressor);
        fault = kind;
        victim_address = victim;
        victim_bit = bit_index;
        aggressor_address = aggressor;
        apply_stuck();
    endtask

    task automatic apply_stuck();
        if (fault == STUCK_AT_0) begin
            cells[victim_address][victim_bit] = 1'b0;
        end
        if (fault == STUCK_AT_1) begin
            cells[victim_address][victim_bit] = 1'b1;
        end
    endtask

    function automatic int decoded(int address);
        if (fault == ADDRESS_ALIAS && address == aggressor_address) begin
            return victim_address;
        end
        return address;
    endfunction

    always @(posedge clk) begin
        if (ce && we) begin
            automatic int row = decoded(int'(addr));
            automatic logic old_bit = cells[row][victim_bit];
            automatic logic [DATA_BITS-1:0] value = wdata;
            writes++;
            if (row == victim_address) begin
                if (fault == STUCK_AT_0) begin
                    value[victim_bit] = 1'b0;
                end
                if (fault == STUCK_AT_1) begin
                    value[victim_bit] = 1'b1;
                end
                if (fault == TRANSITION_UP && !old_bit && wdata[victim_bit]) begin
                    value[victim_bit] = 1'b0;
                end
            end
            cells[row] <= value;
            // a rising write on the aggressor inverts the victim, a falling one sets it
            if (row == aggressor_address && row != victim_address) begin
                if (fault == COUPLING_INVERT && !old_bit && wdata[victim_bit]) begin
                    cells[victim_address][victim_bit] <= !cells[victim_address][victim_bit];
                end
                if (fault == COUPLING_IDEMPOTENT && old_bit && !wdata[victim_bit]) begin
                    cells[victim_address][victim_bit] <= 1'b1;
                end
            end
        end

        // read data is valid only in the cycle after a read, garbage otherwise
        if (ce && !we) begin
            reads++;
            rdata <= cells[decoded(int'(addr))];
        end else begin
            for (int word = 0; word < DATA_BITS; word += 32) begin
                rdata[word +: 32] <= $urandom;
            end
        end
    end

endmodule
