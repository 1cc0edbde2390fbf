source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TONE_START)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

source flow/eco_lib.tcl
set eco_name "tone ECO"
read_synthesized $::env(TONE_SYNTH_NETLIST)
read_chains $::env(TONE_START_CHAINS)
eco_start

# ring node: shadow bit, its write enable and its read-back
set ring_enable [find_register {u_ring/ring_enable}]
set shadow_place [location $ring_enable]
set shadow [add_register {u_ring/ring_tone$_DFFE_PP_} $shadow_place]
set shadow_n [pin_net $shadow QN]

proc in_data_n { bit } {
  return [pin_net [find_register "u_ring/in_data\\\[$bit\\\]"] QN]
}
set in_data_regs {}
foreach bit {21 22 23 24 25 26 27 28 29 30 31 2} {
  lappend in_data_regs [find_register "u_ring/in_data\\\[$bit\\\]"]
}
set decode_place [centroid $in_data_regs]

# hop 0, request, address 0x11: bits 30:27, 25:23 and 21 low, 26 and 22 high
set high_bits [add_net u_ring/tone_hop_zero]
set cell [add_cell u_ring/tone_decode_high AND4x1_ASAP7_75t_L $decode_place]
foreach pin {A B C D} bit {30 29 28 27} {
  connect $cell $pin [in_data_n $bit]
}
connect $cell Y $high_bits
set low_bits [add_net u_ring/tone_low_zero]
set cell [add_cell u_ring/tone_decode_low AND4x1_ASAP7_75t_L $decode_place]
foreach pin {A B C D} bit {25 24 23 21} {
  connect $cell $pin [in_data_n $bit]
}
connect $cell Y $low_bits
set ones [add_net u_ring/tone_address_ones]
set cell [add_cell u_ring/tone_decode_ones NOR2x1_ASAP7_75t_L $decode_place]
connect $cell A [in_data_n 26]
connect $cell B [in_data_n 22]
connect $cell Y $ones
set select [add_net u_ring/tone_select]
set cell [add_cell u_ring/tone_decode_select AND3x1_ASAP7_75t_L $decode_place]
connect $cell A $high_bits
connect $cell B $low_bits
connect $cell C $ones
connect $cell Y $select

# write: valid, write bit set, no commit request and no acknowledge
set write_valid [add_net u_ring/tone_write_valid]
set cell [add_cell u_ring/tone_write_valid_gate NOR2x1_ASAP7_75t_L $shadow_place]
connect $cell A [in_data_n 31]
connect $cell B [pin_net [find_register {u_ring/in_valid}] QN]
connect $cell Y $write_valid
set idle [add_net u_ring/tone_idle]
set cell [add_cell u_ring/tone_idle_gate AND2x2_ASAP7_75t_L $shadow_place]
connect $cell A [pin_net [find_register {u_ring/ring_cfg_req}] QN]
connect $cell B [pin_net [find_register {u_ring/u_ack_sync/data_out}] QN]
connect $cell Y $idle
set write [add_net u_ring/tone_write]
set cell [add_cell u_ring/tone_write_gate AND3x1_ASAP7_75t_L $shadow_place]
connect $cell A $select
connect $cell B $write_valid
connect $cell C $idle
connect $cell Y $write
set write_n [add_net u_ring/tone_write_n]
set cell [add_cell u_ring/tone_write_n_gate INVx1_ASAP7_75t_L $shadow_place]
connect $cell A $write
connect $cell Y $write_n

# shadow next state, in_data[2] on a write and the shadow bit otherwise
set shadow_next [add_net u_ring/tone_shadow_next]
set cell [add_cell u_ring/tone_shadow_next_gate OAI22x1_ASAP7_75t_L $shadow_place]
connect $cell A1 $write_n
connect $cell A2 [in_data_n 2]
connect $cell B1 $write
connect $cell B2 $shadow_n
connect $cell Y $shadow_next
connect $shadow D $shadow_next

# read-back of bit 2 on a read of control at hop 0
set read_data [find_register {u_ring/ring_out_data\[2\]}]
set read_place [location $read_data]
set shadow_bit [add_net u_ring/tone_shadow]
set cell [add_cell u_ring/tone_shadow_gate INVx1_ASAP7_75t_L $read_place]
connect $cell A $shadow_n
connect $cell Y $shadow_bit
set read_bit [add_net u_ring/tone_read]
set cell [add_cell u_ring/tone_read_gate AND3x1_ASAP7_75t_L $read_place]
connect $cell A $select
connect $cell B [in_data_n 31]
connect $cell C $shadow_bit
connect $cell Y $read_bit
set read_next [add_net u_ring/tone_read_next]
set cell [add_cell u_ring/tone_read_next_gate OR2x2_ASAP7_75t_L $read_place]
connect $cell A [pin_net $read_data D]
connect $cell B $read_bit
connect $cell Y $read_next
connect $read_data D $read_next

# configuration crossing: the active tone, loaded with the other active registers
set active_place [location [find_register {u_cfg_cdc/cfg_enable}]]
set active [add_register {u_cfg_cdc/cfg_tone$_SDFF_PP0_} $active_place]
set active_next [add_net u_cfg_cdc/tone_active_next]
set cell [add_cell u_cfg_cdc/tone_active_next_gate NOR2x1_ASAP7_75t_L $active_place]
connect $cell A [$block findNet core_rst]
connect $cell B $shadow_n
connect $cell Y $active_next
connect $active D $active_next

# tile writer: eight copies on ungated clk, each inverting 16 bits of the word
set words {}
for { set bit 0 } { $bit < 128 } { incr bit } {
  lappend words [find_register "u_tile_wr/tbuf_wr_data\\\[$bit\\\]"]
}
set tone [add_net u_tile_wr/tone_active]
set cell [add_cell u_tile_wr/tone_active_gate INVx2_ASAP7_75t_L [centroid $words]]
connect $cell A [pin_net $active QN]
connect $cell Y $tone
set copies {}
for { set copy 0 } { $copy < 8 } { incr copy } {
  set group [lrange $words [expr { 16 * $copy }] [expr { 16 * $copy + 15 }]]
  set register [add_register "u_tile_wr/tone_copy\\\[$copy\\\]\$_DFF_P_" [centroid $group]]
  connect $register D $tone
  lappend copies $register

  # a buffer drives the 16 XORs, which lie along the tile buffer's write data pins
  set copy_n [add_net "u_tile_wr/tone_copy_n_$copy"]
  set cell [add_cell "u_tile_wr/tone_copy_buffer_$copy" BUFx4_ASAP7_75t_L [centroid $group]]
  connect $cell A [pin_net $register QN]
  connect $cell Y $copy_n
  foreach word $group {
    set bit [lsearch -exact $words $word]
    set data [add_net "u_tile_wr/tone_data_$bit"]
    set cell [add_cell "u_tile_wr/tone_invert_$bit" XNOR2x1_ASAP7_75t_L [location $word]]
    connect $cell A [pin_net $word D]
    connect $cell B $copy_n
    connect $cell Y $data
    connect $word D $data
  }
}

# scan: each new register joins the chain of its clock nearest to it
join_chain $shadow ring_clk
join_chain $active clk
foreach register $copies {
  join_chain $register clk
}

eco_place

eco_paths tone_eco
eco_route tone_eco
eco_chains
eco_report tone_eco $::env(TONE_START)
