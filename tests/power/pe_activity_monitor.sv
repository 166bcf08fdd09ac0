// PE array activity by tile

module pe_activity_monitor (
    input        clk,
    input        rst_n,
    input        running,
    input        tile_wait,
    input        load_wait,
    input        take_tile,
    input  [5:0] tile,
    input  [7:0] frame,
    input  [1:0] instr_dest,
    input        instr_carry_write,
    input        instr_count_enable,
    input        load_valid,
    input [34:0] instr_fields
);

    localparam SLOTS = 1024;

    longint cycles[SLOTS + 1];
    longint writes[SLOTS + 1];
    longint idle[SLOTS + 1];
    longint quiet[SLOTS + 1];
    longint memory[SLOTS + 1];
    longint mask[SLOTS + 1];
    longint carry[SLOTS + 1];
    longint count[SLOTS + 1];
    longint count_tail[SLOTS + 1];
    longint changes[SLOTS + 1];
    bit     entered;
    bit     seen[SLOTS + 1];
    logic [34:0] last_fields;
    logic [2:0]  count_history;
    string  path;

    // Sample the instruction at the partition's inputs
    always @(posedge clk) begin
        int slot;
        bit memory_write, mask_write, carry_write, count_write, any_write, waiting;
        if (rst_n) begin
            slot = entered ? (int'(frame) * 64 + int'(tile)) : SLOTS;
            if (slot > SLOTS) slot = SLOTS;
            memory_write = (instr_dest == 2'd1) | load_valid;
            mask_write = instr_dest == 2'd2;
            carry_write = (instr_dest == 2'd3) | instr_carry_write;
            count_write = instr_count_enable;
            any_write = memory_write | mask_write | carry_write | count_write;
            waiting = ~running | tile_wait;
            seen[slot] = 1;
            cycles[slot]++;
            writes[slot] += any_write;
            idle[slot] += waiting;
            quiet[slot] += (!any_write || waiting) ? 1 : 0;
            memory[slot] += memory_write;
            mask[slot] += mask_write;
            carry[slot] += carry_write;
            count[slot] += count_write;
            count_tail[slot] += (count_write || count_history != 3'd0) ? 1 : 0;
            count_history = {count_history[1:0], count_write};
            changes[slot] += instr_fields != last_fields;
            last_fields = instr_fields;
            if (take_tile) entered = 1;
        end
    end

    // Write one line per tile
    final begin
        int handle;
        if (!$value$plusargs("power_tiles=%s", path)) path = "pe_activity.tsv";
        handle = $fopen(path, "w");
        if (handle == 0) $fatal(1, "cannot write %s", path);
        $fwrite(handle, "frame\ttile\tcycles\twrite\tidle\tno_write_or_idle\tmemory\tmask\tcarry\tcount\tcount_tail\tinstruction_changes\n");
        for (int slot = 0; slot <= SLOTS; slot++) begin
            if (!seen[slot]) continue;
            if (slot == SLOTS)
                $fwrite(handle, "before\t-");
            else
                $fwrite(handle, "%0d\t%0d", slot / 64, slot % 64);
            $fwrite(handle, "\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\n", cycles[slot], writes[slot], idle[slot],
                    quiet[slot], memory[slot], mask[slot], carry[slot], count[slot], count_tail[slot], changes[slot]);
        end
        $fclose(handle);
        $display("pe_activity_monitor: wrote %s", path);
    end

endmodule

bind aukiview pe_activity_monitor u_pe_activity_monitor (
    .clk               (clk),
    .rst_n             (rst_n),
    .running           (u_sequencer.running),
    .tile_wait         (u_sequencer.tile_wait),
    .load_wait         (u_sequencer.load_wait),
    .take_tile         (u_sequencer.take_tile),
    .tile              (u_sequencer.tile),
    .frame             (u_sequencer.frame),
    .instr_dest        (instr_dest),
    .instr_carry_write (instr_carry_write),
    .instr_count_enable(instr_count_enable),
    .load_valid        (pe_load_valid),
    .instr_fields      ({instr_a_addr, instr_b_addr, instr_b_sel, instr_lut, instr_invert_b, instr_xor_mask,
                         instr_d_addr, instr_masked, instr_threshold_bit, instr_count_all, instr_count_row})
);
