// pe_array gated register invariants

module pe_array_gating_probe (
    input          clk,
    input          rst_n,
    input          copies_idle,
    input  [79:0]  row_d_addr,
    input  [95:0]  row_controls,
    input  [255:0] count_grid,
    input          count_pe_valid,
    input  [127:0] halves,
    input          count_half_valid,
    input  [79:0]  sums,
    input          count_sum_valid
);

    longint checked = 0;

    // Check each invariant on the values that the edge samples
    always @(posedge clk) begin
        if (rst_n) begin
            checked++;

            // An idle copy holds a no-op with the write address parked, so no
            // memory, mask, carry or count gate opens for it
            if (copies_idle) begin
                for (int row = 0; row < 16; row++) begin
                    if (row_d_addr[5*row +: 5] != 5'd31)
                        $error("probe: idle copy of row %0d has write address %0d", row, row_d_addr[5*row +: 5]);
                    if (row_controls[6*row +: 6] != 6'd0)
                        $error("probe: idle copy of row %0d has enables %b", row, row_controls[6*row +: 6]);
                end
            end

            // Count bits, halves and sums are 0 outside their valid cycles
            if (!count_pe_valid && count_grid != '0)
                $error("probe: count bits %h outside a count", count_grid);
            if (!count_half_valid && halves != '0)
                $error("probe: column halves %h outside a count", halves);
            if (!count_sum_valid && sums != '0)
                $error("probe: column sums %h outside a count", sums);
        end
    end

    final $display("probe: %0d cycles checked", checked);

endmodule

`define PE_EACH_ROW(field) {g_row[15].field, g_row[14].field, g_row[13].field, g_row[12].field, \
    g_row[11].field, g_row[10].field, g_row[9].field, g_row[8].field, g_row[7].field, g_row[6].field, \
    g_row[5].field, g_row[4].field, g_row[3].field, g_row[2].field, g_row[1].field, g_row[0].field}

`define PE_ROW_CONTROLS(row) {g_row[row].row_mask_write, g_row[row].row_carry_write, \
    g_row[row].row_carry_from_result, g_row[row].row_write_unmasked, g_row[row].row_write_masked, \
    g_row[row].row_count_enable}

`define PE_HALVES(column) {g_counter[column].north_half, g_counter[column].south_half}

bind pe_array pe_array_gating_probe u_gating_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .copies_idle     (copies_idle),
    .row_d_addr      (`PE_EACH_ROW(row_d_addr)),
    .row_controls    ({`PE_ROW_CONTROLS(15), `PE_ROW_CONTROLS(14), `PE_ROW_CONTROLS(13), `PE_ROW_CONTROLS(12),
                       `PE_ROW_CONTROLS(11), `PE_ROW_CONTROLS(10), `PE_ROW_CONTROLS(9), `PE_ROW_CONTROLS(8),
                       `PE_ROW_CONTROLS(7), `PE_ROW_CONTROLS(6), `PE_ROW_CONTROLS(5), `PE_ROW_CONTROLS(4),
                       `PE_ROW_CONTROLS(3), `PE_ROW_CONTROLS(2), `PE_ROW_CONTROLS(1), `PE_ROW_CONTROLS(0)}),
    .count_grid      (count_grid),
    .count_pe_valid  (count_pe_valid),
    .halves          ({`PE_HALVES(15), `PE_HALVES(14), `PE_HALVES(13), `PE_HALVES(12),
                       `PE_HALVES(11), `PE_HALVES(10), `PE_HALVES(9), `PE_HALVES(8),
                       `PE_HALVES(7), `PE_HALVES(6), `PE_HALVES(5), `PE_HALVES(4),
                       `PE_HALVES(3), `PE_HALVES(2), `PE_HALVES(1), `PE_HALVES(0)}),
    .count_half_valid(count_half_valid),
    .sums            (sum_count),
    .count_sum_valid (count_sum_valid)
);
