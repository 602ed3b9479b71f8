// Band register file pins under proof

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output wire [63:0] rdata_out
);

    assign rdata_out = 64'd0;

    // no read and write of one word on one edge
    always @* begin
        if (ren_in && wen_in) begin
            assert (raddr_in != waddr_in);
        end
    end

endmodule
