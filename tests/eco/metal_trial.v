// Trial patch of the metal-only ECO stage, not released. While a CfL group is pending
// (u_ctrl.cfl_pending), the corner spare registers of a block table slot (tb_spare_above,
// tb_spare_left) also load when a block enters that slot, so the clock gate of slot i opens on
// (bk_take & issue_ptr == i) | (insert & tail == i & cfl_pending).
// A net written INSTANCE/PIN is the layout's net on that pin before the patch. Cells named in full
// are existing instances whose listed pins move to the new nets.
module metal_trial;
  wire cfl_pending;
  wire spare_load_0;
  wire spare_load_1;
  wire spare_load_2;
  wire spare_load_3;

  // register output, which the flop gives inverted
  INV pending (.A(\u_ctrl.cfl_pending$_DFFE_PP_/QN ), .Y(cfl_pending));

  // entry term on each slot's spare clock enable
  AO21 slot_0 (.A1(\u_ctrl.g_slot[0].u_entry_gate.u_icg/ENA ), .A2(cfl_pending),
               .B(\u_ctrl.g_slot[0].u_spare_gate.u_icg/ENA ), .Y(spare_load_0));
  AO21 slot_1 (.A1(\u_ctrl.g_slot[1].u_entry_gate.u_icg/ENA ), .A2(cfl_pending),
               .B(\u_ctrl.g_slot[1].u_spare_gate.u_icg/ENA ), .Y(spare_load_1));
  AO21 slot_2 (.A1(\u_ctrl.g_slot[2].u_entry_gate.u_icg/ENA ), .A2(cfl_pending),
               .B(\u_ctrl.g_slot[2].u_spare_gate.u_icg/ENA ), .Y(spare_load_2));
  AO21 slot_3 (.A1(\u_ctrl.g_slot[3].u_entry_gate.u_icg/ENA ), .A2(cfl_pending),
               .B(\u_ctrl.g_slot[3].u_spare_gate.u_icg/ENA ), .Y(spare_load_3));

  // clock gates moved to the new enables
  ICGx1_ASAP7_75t_R \u_ctrl.g_slot[0].u_spare_gate.u_icg  (.ENA(spare_load_0));
  ICGx1_ASAP7_75t_R \u_ctrl.g_slot[1].u_spare_gate.u_icg  (.ENA(spare_load_1));
  ICGx1_ASAP7_75t_R \u_ctrl.g_slot[2].u_spare_gate.u_icg  (.ENA(spare_load_2));
  ICGx1_ASAP7_75t_R \u_ctrl.g_slot[3].u_spare_gate.u_icg  (.ENA(spare_load_3));
endmodule
