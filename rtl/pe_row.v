// Processing element row

module pe_row #(
    parameter MEM_DEPTH = 16
) (
    input                     clk,
    input                     rst_n,
    input                     scan_en,
    input  [4:0]              a_addr,
    input  [4:0]              b_addr,
    input  [2:0]              b_sel,
    input                     threshold_bit,
    input  [7:0]              lut,
    input                     invert_b,
    input                     xor_mask,
    input  [4:0]              d_addr,
    input                     mask_write,
    input                     carry_write,
    input                     carry_from_result,
    input                     write_unmasked,
    input                     write_masked,
    input                     count_enable,
    input                     load_here,
    input  [MEM_DEPTH-1:0]    load_cover,
    input  [16*MEM_DEPTH-1:0] load_bits,
    input  [15:0]             north_a,
    input  [15:0]             south_a,
    output [15:0]             a_out,
    output [15:0]             count_bits
);

    // Hold the row's copy of the instruction
    reg [4:0] a_addr_q;
    reg [4:0] b_addr_q;
    reg [2:0] b_sel_q;
    reg       threshold_bit_q;
    reg [7:0] lut_q;
    reg       invert_b_q;
    reg       xor_mask_q;
    reg [4:0] d_addr_q;
    reg       mask_write_q;
    reg       carry_write_q;
    reg       carry_from_result_q;
    reg       write_unmasked_q;
    reg       write_masked_q;
    reg       count_enable_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_addr_q <= 5'd0;
            b_addr_q <= 5'd0;
            b_sel_q <= 3'd0;
            threshold_bit_q <= 1'b0;
            lut_q <= 8'd0;
            invert_b_q <= 1'b0;
            xor_mask_q <= 1'b0;
            d_addr_q <= 5'd0;
            mask_write_q <= 1'b0;
            carry_write_q <= 1'b0;
            carry_from_result_q <= 1'b0;
            write_unmasked_q <= 1'b0;
            write_masked_q <= 1'b0;
            count_enable_q <= 1'b0;
        end else begin
            a_addr_q <= a_addr;
            b_addr_q <= b_addr;
            b_sel_q <= b_sel;
            threshold_bit_q <= threshold_bit;
            lut_q <= lut;
            invert_b_q <= invert_b;
            xor_mask_q <= xor_mask;
            d_addr_q <= d_addr;
            mask_write_q <= mask_write;
            carry_write_q <= carry_write;
            carry_from_result_q <= carry_from_result;
            write_unmasked_q <= write_unmasked;
            write_masked_q <= write_masked;
            count_enable_q <= count_enable;
        end
    end

    // Gate memory clocks by address
    wire [MEM_DEPTH-1:0] memory_clk;

    genvar i;
    generate
        for (i = 0; i < MEM_DEPTH; i = i + 1) begin : g_address
            localparam [4:0] ADDRESS = i;

            wire enable = (d_addr_q == ADDRESS) | (load_here & load_cover[i]);

            clock_gate u_memory_gate (
                .clk        (clk),
                .enable     (enable),
                .test_enable(scan_en),
                .gated_clk  (memory_clk[i])
            );
        end
    endgenerate

    // Gate flag clocks
    wire mask_clk;
    wire carry_clk;

    clock_gate u_mask_gate (
        .clk        (clk),
        .enable     (mask_write_q),
        .test_enable(scan_en),
        .gated_clk  (mask_clk)
    );

    clock_gate u_carry_gate (
        .clk        (clk),
        .enable     (carry_write_q),
        .test_enable(scan_en),
        .gated_clk  (carry_clk)
    );

    // Chain elements west to east
    wire [17:0] a_line = {1'b0, a_out, 1'b0};

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_column
            pe #(
                .MEM_DEPTH(MEM_DEPTH)
            ) u_pe (
                .clk              (clk),
                .rst_n            (rst_n),
                .memory_clk       (memory_clk),
                .mask_clk         (mask_clk),
                .carry_clk        (carry_clk),
                .a_addr           (a_addr_q),
                .b_addr           (b_addr_q),
                .b_sel            (b_sel_q),
                .threshold_bit    (threshold_bit_q),
                .lut              (lut_q),
                .invert_b         (invert_b_q),
                .xor_mask         (xor_mask_q),
                .d_addr           (d_addr_q),
                .carry_from_result(carry_from_result_q),
                .write_unmasked   (write_unmasked_q),
                .write_masked     (write_masked_q),
                .count_enable     (count_enable_q),
                .load_bits        (load_bits[i*MEM_DEPTH +: MEM_DEPTH]),
                .north_a          (north_a[i]),
                .east_a           (a_line[i+2]),
                .south_a          (south_a[i]),
                .west_a           (a_line[i]),
                .a_out            (a_out[i]),
                .count_bit        (count_bits[i])
            );
        end
    endgenerate

endmodule
