// ===========================================================================
// zaria_pkg.sv : shared formats, tone plan and constants
// ===========================================================================

package zaria_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int TONES        = 2048;
  localparam int SLOTS        = 74;
  localparam int PILOTS       = 148;
  localparam int BANKS        = 8;
  localparam int TONE_BITS    = 128;
  localparam int ANTENNAS     = 4;
  localparam int LONG_SYMBOL  = 23040;

  // unit size codes
  localparam logic [2:0] SIZE_26    = 3'd0;
  localparam logic [2:0] SIZE_52    = 3'd1;
  localparam logic [2:0] SIZE_106   = 3'd2;
  localparam logic [2:0] SIZE_242   = 3'd3;
  localparam logic [2:0] SIZE_484   = 3'd4;
  localparam logic [2:0] SIZE_996   = 3'd5;
  localparam logic [2:0] SIZE_2X996 = 3'd6;

  localparam logic FORMAT_HE  = 1'b0;
  localparam logic FORMAT_EHT = 1'b1;

  // centre slots of the HE plan
  localparam int CENTRE_LOW  = 18;
  localparam int CENTRE_HIGH = 55;

  // -------------------------------------------------------------------------
  // CORDIC angles, 2^-24 turn
  // -------------------------------------------------------------------------
  localparam logic [23:0] CORDIC_ANGLE [16] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050,
    24'd166669,  24'd83416,   24'd41718,  24'd20860,
    24'd10430,   24'd5215,    24'd2608,   24'd1304,
    24'd652,     24'd326,     24'd163,    24'd81
  };

  localparam logic signed [19:0] CORDIC_START = 20'sd19898;

  // -------------------------------------------------------------------------
  // Slicer constants
  // -------------------------------------------------------------------------
  localparam logic [15:0] THRESHOLD_16QAM   = 16'd41449;
  localparam logic [15:0] THRESHOLD_64QAM_1 = 16'd20225;
  localparam logic [15:0] THRESHOLD_64QAM_2 = 16'd40450;
  localparam logic [15:0] THRESHOLD_64QAM_3 = 16'd60675;

  localparam logic [14:0] LEVEL_BPSK  = 15'd16384;
  localparam logic [14:0] LEVEL_QPSK  = 15'd11585;
  localparam logic [14:0] LEVEL_16QAM = 15'd5181;
  localparam logic [14:0] LEVEL_64QAM = 15'd2528;

  // leakage tap G(d) = floor(2^17 / (5 d)), index d - 1
  localparam logic [14:0] LEAK_TAP [16] = '{
    15'd26214, 15'd13107, 15'd8738, 15'd6553,
    15'd5242, 15'd4369, 15'd3744, 15'd3276,
    15'd2912, 15'd2621, 15'd2383, 15'd2184,
    15'd2016, 15'd1872, 15'd1747, 15'd1638
  };

  // round(32 cos(2 pi i / 256)), i = 0 to 64
  localparam logic [5:0] TURN_COSINE [65] = '{
    6'd32, 6'd32, 6'd32, 6'd32, 6'd32, 6'd32, 6'd32, 6'd32,
    6'd31, 6'd31, 6'd31, 6'd31, 6'd31, 6'd30, 6'd30, 6'd30,
    6'd30, 6'd29, 6'd29, 6'd29, 6'd28, 6'd28, 6'd27, 6'd27,
    6'd27, 6'd26, 6'd26, 6'd25, 6'd25, 6'd24, 6'd24, 6'd23,
    6'd23, 6'd22, 6'd21, 6'd21, 6'd20, 6'd20, 6'd19, 6'd18,
    6'd18, 6'd17, 6'd16, 6'd16, 6'd15, 6'd14, 6'd14, 6'd13,
    6'd12, 6'd12, 6'd11, 6'd10, 6'd9, 6'd9, 6'd8, 6'd7,
    6'd6, 6'd5, 6'd5, 6'd4, 6'd3, 6'd2, 6'd2, 6'd1,
    6'd0
  };

  // -------------------------------------------------------------------------
  // Tone plan
  // -------------------------------------------------------------------------
  // first tone of each 242-tone block
  localparam logic signed [10:0] BLOCK_FIRST_HE [8] = '{
    -11'sd1012, -11'sd770, -11'sd495, -11'sd253,
     11'sd12,    11'sd254,  11'sd529,  11'sd771
  };

  localparam logic signed [10:0] BLOCK_FIRST_EHT [8] = '{
    -11'sd1012, -11'sd765, -11'sd500, -11'sd253,
     11'sd12,    11'sd259,  11'sd524,  11'sd771
  };

  // slot offsets inside a block
  localparam logic [7:0] SLOT_OFFSET [9] = '{
    8'd1, 8'd27, 8'd55, 8'd81, 8'd108, 8'd135, 8'd161, 8'd189, 8'd215
  };

  function automatic logic signed [10:0] block_first(input logic format, input logic [2:0] block);
    return (format == FORMAT_EHT) ? BLOCK_FIRST_EHT[block] : BLOCK_FIRST_HE[block];
  endfunction

  // block of a slot; centre slots report 8
  function automatic logic [3:0] slot_block(input logic [6:0] slot);
    logic [3:0] block;
    if (slot == 7'(CENTRE_LOW) || slot == 7'(CENTRE_HIGH))
      block = 4'd8;
    else if (slot < 7'd18)
      block = (slot < 7'd9) ? 4'd0 : 4'd1;
    else if (slot < 7'd37)
      block = (slot < 7'd28) ? 4'd2 : 4'd3;
    else if (slot < 7'd55)
      block = (slot < 7'd46) ? 4'd4 : 4'd5;
    else
      block = (slot < 7'd65) ? 4'd6 : 4'd7;
    return block;
  endfunction

  // place of a slot inside its block, 0 to 8
  function automatic logic [3:0] slot_place(input logic [6:0] slot);
    logic [6:0] base;
    case (slot_block(slot))
      4'd0: base = 7'd0;
      4'd1: base = 7'd9;
      4'd2: base = 7'd19;
      4'd3: base = 7'd28;
      4'd4: base = 7'd37;
      4'd5: base = 7'd46;
      4'd6: base = 7'd56;
      4'd7: base = 7'd65;
      default: base = slot;
    endcase
    return 4'(slot - base);
  endfunction

  // first tone of a slot
  function automatic logic signed [10:0] slot_first(input logic format, input logic [6:0] slot);
    logic signed [10:0] first;
    if (slot == 7'(CENTRE_LOW))
      first = -11'sd528;
    else if (slot == 7'(CENTRE_HIGH))
      first = 11'sd496;
    else
      first = block_first(format, slot_block(slot)[2:0]) + 11'(SLOT_OFFSET[slot_place(slot)]);
    return first;
  endfunction

  // pilot position j (0 or 1) of a slot; pilots lie on even tones
  function automatic logic signed [10:0] slot_pilot(input logic format, input logic [6:0] slot, input logic j);
    logic signed [10:0] first;
    logic signed [10:0] tone;
    first = slot_first(format, slot);
    if (slot == 7'(CENTRE_LOW))
      tone = j ? -11'sd502 : -11'sd522;
    else if (slot == 7'(CENTRE_HIGH))
      tone = j ? 11'sd522 : 11'sd502;
    else if (first[0])
      tone = first + (j ? 11'sd19 : 11'sd5);
    else
      tone = first + (j ? 11'sd20 : 11'sd6);
    return tone;
  endfunction

  // whether a unit of this size uses pilot position j of a slot
  function automatic logic pilot_used(input logic format, input logic [2:0] size, input logic [6:0] slot, input logic j);
    logic [3:0] place;
    logic       mirrored;
    logic       used;
    place = slot_place(slot);
    mirrored = block_first(format, slot_block(slot)[2:0])[0];
    if (slot_block(slot) == 4'd8)
      used = (size == SIZE_26);
    else if (size <= SIZE_52)
      used = 1'b1;
    else if (size <= SIZE_484)
      case (place)
        4'd0, 4'd1, 4'd5, 4'd6: used = !j;
        4'd2, 4'd3, 4'd7, 4'd8: used = j;
        default:                used = 1'b0;
      endcase
    else if (mirrored)
      case (place)
        4'd0, 4'd5: used = !j;
        4'd2, 4'd7: used = j;
        default:    used = 1'b0;
      endcase
    else
      case (place)
        4'd1, 4'd6: used = !j;
        4'd3, 4'd8: used = j;
        default:    used = 1'b0;
      endcase
    return used;
  endfunction

  // log2 of the pilot count of a unit
  function automatic logic [2:0] pilot_count_log2(input logic [2:0] size);
    logic [2:0] count;
    case (size)
      SIZE_26:    count = 3'd1;
      SIZE_52:    count = 3'd2;
      SIZE_106:   count = 3'd2;
      SIZE_242:   count = 3'd3;
      SIZE_484:   count = 3'd4;
      SIZE_996:   count = 3'd4;
      default:    count = 3'd5;
    endcase
    return count;
  endfunction

  // data tones of a unit
  function automatic logic [10:0] unit_tones(input logic [2:0] size);
    logic [10:0] tones;
    case (size)
      SIZE_26:    tones = 11'd26;
      SIZE_52:    tones = 11'd52;
      SIZE_106:   tones = 11'd106;
      SIZE_242:   tones = 11'd242;
      SIZE_484:   tones = 11'd484;
      SIZE_996:   tones = 11'd996;
      default:    tones = 11'd1992;
    endcase
    return tones;
  endfunction

  // span of slot numbers a unit covers, from its first slot
  function automatic logic [6:0] unit_slots(input logic [2:0] size);
    logic [6:0] slots;
    case (size)
      SIZE_26:    slots = 7'd1;
      SIZE_52:    slots = 7'd2;
      SIZE_106:   slots = 7'd4;
      SIZE_242:   slots = 7'd9;
      SIZE_484:   slots = 7'd18;
      SIZE_996:   slots = 7'd37;
      default:    slots = 7'd74;
    endcase
    return slots;
  endfunction

endpackage
