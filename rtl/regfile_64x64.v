// Two-port register file wrapper, 64 x 64

module regfile_64x64 (
    input  wire        clk,
    input  wire        write,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

    // Write whole words on the one clock
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
