// Rename resolution, R1

module rn_resolve
  import milo_prf_pkg::*;
(
  // group in R0
  input  logic [SLOTS-1:0]                    r0_slot_valid,
  input  logic [SLOTS-1:0][AREG_BITS-1:0]     r0_src1,
  input  logic [SLOTS-1:0][AREG_BITS-1:0]     r0_src2,
  input  logic [SLOTS-1:0][AREG_BITS-1:0]     r0_dst,
  input  logic [SLOTS-1:0]                    r0_dst_valid,
  input  logic [SLOTS-1:0][1:0]               r0_pop_sel,
  input  logic [SLOTS-1:0]                    r0_src1_fwd,
  input  logic [SLOTS-1:0][1:0]               r0_src1_sel,
  input  logic [SLOTS-1:0]                    r0_src2_fwd,
  input  logic [SLOTS-1:0][1:0]               r0_src2_sel,
  input  logic [SLOTS-1:0]                    r0_old_fwd,
  input  logic [SLOTS-1:0][1:0]               r0_old_sel,
  input  logic [SLOTS-1:0]                    r0_ckpt,
  input  logic [SLOTS-1:0]                    r0_ckpt_second,
  input  logic [SLOTS-1:0]                    r0_first_mask,
  input  logic [SLOTS-1:0]                    r0_second_mask,
  input  logic [2:0]                          r0_first_pops,
  input  logic [2:0]                          r0_second_pops,

  // state
  input  logic [NUM_AREGS-1:0][PREG_BITS-1:0] spec_map,
  input  logic [3:0][PREG_BITS-1:0]           prefetch,
  input  logic [4:0][PREG_BITS:0]             head_after,
  input  logic [CKPT_BITS-1:0]                ckpt_head,

  // renamed group, for R2
  output logic [SLOTS-1:0][PREG_BITS-1:0]     psrc1,
  output logic [SLOTS-1:0][PREG_BITS-1:0]     psrc2,
  output logic [SLOTS-1:0][PREG_BITS-1:0]     pdst,
  output logic [SLOTS-1:0][PREG_BITS-1:0]     old_pdst,
  output logic [SLOTS-1:0][CKPT_BITS-1:0]     ckpt_id,

  // map after the group, and the checkpoint of each bank
  output logic [NUM_AREGS-1:0][PREG_BITS-1:0] renamed_map,
  output logic [NUM_AREGS-1:0][PREG_BITS-1:0] even_map,
  output logic [PREG_BITS:0]                  even_head,
  output logic [NUM_AREGS-1:0][PREG_BITS-1:0] odd_map,
  output logic [PREG_BITS:0]                  odd_head
);

  logic [SLOTS-1:0][PREG_BITS-1:0] new_preg;
  logic [SLOTS-1:0]                even_mask;
  logic [SLOTS-1:0]                odd_mask;
  logic [2:0]                      even_pops;
  logic [2:0]                      odd_pops;

  // take the new registers from the prefetch entries
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      new_preg[i] = prefetch[r0_pop_sel[i]];
    end
  end

  // read the map, or the older slot's new register
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      psrc1[i] = spec_map[r0_src1[i]];
      if (r0_src1_fwd[i]) begin
        psrc1[i] = prefetch[r0_src1_sel[i]];
      end
      if (!r0_slot_valid[i]) begin
        psrc1[i] = '0;
      end

      psrc2[i] = spec_map[r0_src2[i]];
      if (r0_src2_fwd[i]) begin
        psrc2[i] = prefetch[r0_src2_sel[i]];
      end
      if (!r0_slot_valid[i]) begin
        psrc2[i] = '0;
      end

      old_pdst[i] = spec_map[r0_dst[i]];
      if (r0_old_fwd[i]) begin
        old_pdst[i] = prefetch[r0_old_sel[i]];
      end
      if (!r0_dst_valid[i]) begin
        old_pdst[i] = '0;
      end

      pdst[i] = r0_dst_valid[i] ? new_preg[i] : '0;
    end
  end

  // number the checkpoints from the head
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ckpt_id[i] = '0;
      if (r0_ckpt[i]) begin
        ckpt_id[i] = ckpt_head + {6'd0, r0_ckpt_second[i]};
      end
    end
  end

  // update the map, the youngest writer last
  always_comb begin
    for (int a = 0; a < NUM_AREGS; a++) begin
      renamed_map[a] = spec_map[a];
      for (int s = 0; s < SLOTS; s++) begin
        if (r0_dst_valid[s] && (r0_dst[s] == AREG_BITS'(a))) begin
          renamed_map[a] = new_preg[s];
        end
      end
    end
  end

  // The first checkpoint has the identifier at the head, so the head's
  // lowest bit tells which bank each checkpoint goes to.
  assign even_mask = ckpt_head[0] ? r0_second_mask : r0_first_mask;
  assign odd_mask  = ckpt_head[0] ? r0_first_mask : r0_second_mask;
  assign even_pops = ckpt_head[0] ? r0_second_pops : r0_first_pops;
  assign odd_pops  = ckpt_head[0] ? r0_first_pops : r0_second_pops;

  // save the map up to each checkpoint's slot
  always_comb begin
    for (int a = 0; a < NUM_AREGS; a++) begin
      even_map[a] = spec_map[a];
      odd_map[a]  = spec_map[a];
      for (int s = 0; s < SLOTS; s++) begin
        if (r0_dst_valid[s] && even_mask[s] && (r0_dst[s] == AREG_BITS'(a))) begin
          even_map[a] = new_preg[s];
        end
        if (r0_dst_valid[s] && odd_mask[s] && (r0_dst[s] == AREG_BITS'(a))) begin
          odd_map[a] = new_preg[s];
        end
      end
    end
  end

  // save the free-list head after each checkpoint's pop
  always_comb begin
    case (even_pops)
      3'd1:    even_head = head_after[1];
      3'd2:    even_head = head_after[2];
      3'd3:    even_head = head_after[3];
      3'd4:    even_head = head_after[4];
      default: even_head = head_after[0];
    endcase
    case (odd_pops)
      3'd1:    odd_head = head_after[1];
      3'd2:    odd_head = head_after[2];
      3'd3:    odd_head = head_after[3];
      3'd4:    odd_head = head_after[4];
      default: odd_head = head_after[0];
    endcase
  end

endmodule
