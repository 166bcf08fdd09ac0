// Processing element

module pe #(
    parameter MEM_DEPTH = 16
) (
    input                  clk,
    input                  rst_n,
    input  [MEM_DEPTH-1:0] memory_clk,
    input                  mask_clk,
    input                  carry_clk,
    input  [4:0]           a_addr,
    input  [4:0]           b_addr,
    input  [2:0]           b_sel,
    input                  threshold_bit,
    input  [7:0]           lut,
    input                  invert_b,
    input                  xor_mask,
    input  [4:0]           d_addr,
    input                  carry_from_result,
    input                  write_unmasked,
    input                  write_masked,
    input                  count_enable,
    input  [MEM_DEPTH-1:0] load_bits,
    input                  north_a,
    input                  east_a,
    input                  south_a,
    input                  west_a,
    output                 a_out,
    output                 count_bit
);

    wire [MEM_DEPTH-1:0] memory;
    reg                  mask;
    reg                  carry;
    reg                  count;

    // Pad memory to 32 addresses
    wire [31:0] memory_padded = {{(32 - MEM_DEPTH){1'b0}}, memory};

    // Read operands and old bit
    wire operand_a = memory_padded[a_addr];
    wire memory_b = memory_padded[b_addr];
    wire old_bit = memory_padded[d_addr];

    // Select operand B
    reg operand_b;
    always @(*) begin
        case (b_sel)
            3'd0:    operand_b = memory_b;
            3'd1:    operand_b = north_a;
            3'd2:    operand_b = east_a;
            3'd3:    operand_b = south_a;
            3'd4:    operand_b = west_a;
            3'd5:    operand_b = threshold_bit;
            3'd6:    operand_b = mask;
            default: operand_b = 1'b0;
        endcase
    end

    // Apply mask xor
    wire flip = xor_mask & mask;
    wire a_prime = operand_a ^ flip;
    wire b_prime = operand_b ^ invert_b ^ flip;

    // Look up result and majority
    wire result = lut[{a_prime, b_prime, carry}];
    wire majority = (a_prime & b_prime) | (a_prime & carry) | (b_prime & carry);

    // Qualify writes by mask
    wire write_ok = write_unmasked | (write_masked & mask);

    // A load never lands beside a memory or carry write, and rows without
    // one get d_addr 31 and no write enable, so write_bit is 0 under a load.
    wire write_bit = write_ok ? result : old_bit;

    // Store memory bits
    genvar i;
    generate
        for (i = 0; i < MEM_DEPTH; i = i + 1) begin : g_bit
            reg stored;

            always @(posedge memory_clk[i] or negedge rst_n) begin
                if (!rst_n)
                    stored <= 1'b0;
                else
                    stored <= load_bits[i] | write_bit;
            end

            assign memory[i] = stored;
        end
    endgenerate

    // Store mask
    always @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n)
            mask <= 1'b0;
        else
            mask <= result;
    end

    // Store carry
    always @(posedge carry_clk or negedge rst_n) begin
        if (!rst_n)
            carry <= 1'b0;
        else if (write_ok)
            carry <= carry_from_result ? result : majority;
    end

    // Register count bit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= 1'b0;
        else
            count <= count_enable & result;
    end

    assign a_out = operand_a;
    assign count_bit = count;

endmodule
