# Layout picture of a database (PNG): cells coloured by unit, macros, no wires

# Highlight groups 0 to 7, one unit or pair of units each
set unit_groups {
  {u_qk_array/*}
  {u_softmax/*}
  {u_pv_array/*}
  {u_k_ring/* u_v_ring/*}
  {u_query_buffer/* u_out_buffer/*}
  {u_fill/* u_walker/* u_sequencer/*}
  {u_normalizer/* u_result_port/*}
  {u_apb_regs/* u_core_cdc/*}
}

proc layout_picture_save { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true

  set group 0
  foreach patterns $::unit_groups {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
    incr group
  }
  gui::clear_selections

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr { $height / 800.0 }] $::env(PICTURE_OUT)
}

read_db $::env(PICTURE_DB)
gui::show "layout_picture_save" false
