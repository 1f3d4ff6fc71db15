// ============================================================================
// sram_core_stuck.v
// Test-only SRAM core with one stuck-at bit
// ============================================================================

// Stands in for the kit's behavioural core, which cannot be faulted. The
// fault is planted only in the instance whose path matches +stuck_path.
module SRAM_2P_behavioral_bm_bist (
    A_CLK, A_DLY, A_MEN, A_ADDR, A_DIN, A_BM, A_WEN, A_REN, A_DOUT,
    A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK,
    B_CLK, B_DLY, B_MEN, B_ADDR, B_DIN, B_BM, B_WEN, B_REN, B_DOUT,
    B_BIST_EN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_CLK
);

    parameter P_DATA_WIDTH = 32;
    parameter P_ADDR_WIDTH = 8;

    input                     A_CLK, A_DLY, A_MEN, A_WEN, A_REN;
    input  [P_ADDR_WIDTH-1:0] A_ADDR;
    input  [P_DATA_WIDTH-1:0] A_DIN, A_BM;
    output [P_DATA_WIDTH-1:0] A_DOUT;
    input                     A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK;
    input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR;
    input  [P_DATA_WIDTH-1:0] A_BIST_DIN, A_BIST_BM;
    input                     B_CLK, B_DLY, B_MEN, B_WEN, B_REN;
    input  [P_ADDR_WIDTH-1:0] B_ADDR;
    input  [P_DATA_WIDTH-1:0] B_DIN, B_BM;
    output [P_DATA_WIDTH-1:0] B_DOUT;
    input                     B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_CLK;
    input  [P_ADDR_WIDTH-1:0] B_BIST_ADDR;
    input  [P_DATA_WIDTH-1:0] B_BIST_DIN, B_BIST_BM;

    reg [P_DATA_WIDTH-1:0] memory [0:(1<<P_ADDR_WIDTH)-1];
    reg [P_DATA_WIDTH-1:0] read_a;
    reg [P_DATA_WIDTH-1:0] read_b;

    // fault location
    reg        planted;
    integer    stuck_address;
    integer    stuck_bit;
    integer    stuck_value;
    string     stuck_path;

    initial begin
        planted = 1'b0;
        if ($value$plusargs("stuck_path=%s", stuck_path)) begin
            if (stuck_path == $sformatf("%m")) begin
                planted = 1'b1;
                if (!$value$plusargs("stuck_address=%d", stuck_address)) stuck_address = 0;
                if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
                if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
                $display("fault planted: %m address %0d bit %0d stuck at %0d", stuck_address, stuck_bit, stuck_value);
            end
        end
    end

    wire                    a_bist  = A_BIST_EN;
    wire                    a_write = a_bist ? (A_BIST_MEN & A_BIST_WEN) : (A_MEN & A_WEN);
    wire                    a_read  = a_bist ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
    wire [P_ADDR_WIDTH-1:0] a_addr  = a_bist ? A_BIST_ADDR : A_ADDR;
    wire [P_DATA_WIDTH-1:0] a_data  = a_bist ? A_BIST_DIN : A_DIN;
    wire [P_DATA_WIDTH-1:0] a_mask  = a_bist ? A_BIST_BM : A_BM;

    wire                    b_bist  = B_BIST_EN;
    wire                    b_write = b_bist ? (B_BIST_MEN & B_BIST_WEN) : (B_MEN & B_WEN);
    wire                    b_read  = b_bist ? (B_BIST_MEN & B_BIST_REN) : (B_MEN & B_REN);
    wire [P_ADDR_WIDTH-1:0] b_addr  = b_bist ? B_BIST_ADDR : B_ADDR;
    wire [P_DATA_WIDTH-1:0] b_data  = b_bist ? B_BIST_DIN : B_DIN;
    wire [P_DATA_WIDTH-1:0] b_mask  = b_bist ? B_BIST_BM : B_BM;

    function [P_DATA_WIDTH-1:0] cell_read(input [P_ADDR_WIDTH-1:0] address);
        cell_read = memory[address];
        if (planted && (address == stuck_address)) begin
            cell_read[stuck_bit] = stuck_value[0];
        end
    endfunction

    // The clocks of both ports are the same core clock in this partition.
    always @(posedge A_CLK) begin
        if (a_write) memory[a_addr] <= (memory[a_addr] & ~a_mask) | (a_data & a_mask);
        else if (a_read) read_a <= cell_read(a_addr);
    end

    always @(posedge B_CLK) begin
        if (b_write) memory[b_addr] <= (memory[b_addr] & ~b_mask) | (b_data & b_mask);
        else if (b_read) read_b <= cell_read(b_addr);
    end

    assign A_DOUT = read_a;
    assign B_DOUT = read_b;

endmodule
