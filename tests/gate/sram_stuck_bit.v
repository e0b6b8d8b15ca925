// Single-port SRAM core with a BIST port and one optional stuck-at cell, for gate-level BIST runs.
module SRAM_1P_behavioral_bm_bist #(
    parameter P_DATA_WIDTH = 64,
    parameter P_ADDR_WIDTH = 10
) (
    input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
    input  wire [P_DATA_WIDTH-1:0] A_DIN,
    input  wire [P_DATA_WIDTH-1:0] A_BM,
    input  wire                    A_MEN,
    input  wire                    A_WEN,
    input  wire                    A_REN,
    input  wire                    A_CLK,
    input  wire                    A_DLY,
    output wire [P_DATA_WIDTH-1:0] A_DOUT,
    input  wire                    A_BIST_EN,
    input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
    input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
    input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
    input  wire                    A_BIST_MEN,
    input  wire                    A_BIST_WEN,
    input  wire                    A_BIST_REN,
    input  wire                    A_BIST_CLK
);

    reg [P_DATA_WIDTH-1:0] cells [0:(1 << P_ADDR_WIDTH) - 1];
    reg [P_DATA_WIDTH-1:0] read_data;

    // FAULT
    // +stuck_spec=N or +stuck_ref=N picks the macro of u_spec[N] or u_ref[N]; +stuck_address,
    // +stuck_bit and +stuck_value place the cell and give its value.
    reg        faulty;
    integer    stuck_address;
    integer    stuck_bit;
    reg        stuck_value;

    function automatic bit contains(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        integer index;
        string  target;
        target = "";
        if ($value$plusargs("stuck_spec=%d", index))
            target = $sformatf("u_spec[%0d].", index);
        if ($value$plusargs("stuck_ref=%d", index))
            target = $sformatf("u_ref[%0d].", index);
        faulty = (target != "") && contains($sformatf("%m"), target);
        if (faulty) begin
            if (!$value$plusargs("stuck_address=%d", stuck_address))
                stuck_address = 0;
            if (!$value$plusargs("stuck_bit=%d", stuck_bit))
                stuck_bit = 0;
            if (!$value$plusargs("stuck_value=%d", stuck_value))
                stuck_value = 1'b0;
            $display("%m: cell %0d bit %0d stuck at %0d", stuck_address, stuck_bit, stuck_value);
        end
    end

    // PORT SELECT
    wire                    bist = A_BIST_EN;
    wire                    clock = bist ? A_BIST_CLK : A_CLK;
    wire                    enable = bist ? A_BIST_MEN : A_MEN;
    wire                    write = bist ? A_BIST_WEN : A_WEN;
    wire                    read = bist ? A_BIST_REN : A_REN;
    wire [P_ADDR_WIDTH-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
    wire [P_DATA_WIDTH-1:0] data = bist ? A_BIST_DIN : A_DIN;
    wire [P_DATA_WIDTH-1:0] mask = bist ? A_BIST_BM : A_BM;

    function automatic [P_DATA_WIDTH-1:0] stored(input [P_ADDR_WIDTH-1:0] where, input [P_DATA_WIDTH-1:0] word);
        stored = word;
        if (faulty && where == stuck_address)
            stored[stuck_bit] = stuck_value;
    endfunction

    // ACCESS
    // A write with read enabled also returns the new word.
    always @(posedge clock) begin
        if (enable && write) begin
            cells[address] <= stored(address, (cells[address] & ~mask) | (data & mask));
            if (read)
                read_data <= stored(address, (cells[address] & ~mask) | (data & mask));
        end else if (enable && read) begin
            read_data <= stored(address, cells[address]);
        end
    end

    assign A_DOUT = read_data;

endmodule
