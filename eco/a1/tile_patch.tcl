# Revision A1 of the tile on the routed A0 tile. Net and instance names are
# those of the A0 database and change with every synthesis of A0.

# The root enable is the inverse of AND(_35_, ...) over the terms' QN outputs.
# Pin B of the AND4 takes the queue term, already on pin A, in place of the
# batch term, so batch_term_q is left driving its scan link only.
change insertion_gating {
  reconnect u_gate/_35_ B u_gate/_01_
}

# keep = (count != 1) over the record's count field record_data[60:53],
# low bit 53. The queue's valid (record_take) becomes
# record_valid & keep & root_enable, and walk_done keeps record_valid, so a
# filtered singleton still frees its leaf.
change singleton_filter {
  new_net a1_count_54_55_clear
  new_net a1_count_56_57_clear
  new_net a1_count_58_59_clear
  new_net a1_count_54_57_set
  new_net a1_count_58_59_set_or_53_clear
  new_net a1_count_54_59_set_or_53_clear
  new_net a1_record_keep
  new_net a1_record_valid

  spare_gate NOR2x1 {A {record_data[54]} B {record_data[55]} Y a1_count_54_55_clear}
  spare_gate NOR2x1 {A {record_data[56]} B {record_data[57]} Y a1_count_56_57_clear}
  spare_gate NOR2x1 {A {record_data[58]} B {record_data[59]} Y a1_count_58_59_clear}
  spare_gate NAND2x1 {A a1_count_54_55_clear B a1_count_56_57_clear Y a1_count_54_57_set}
  spare_gate NAND2x1 {A a1_count_58_59_clear B {record_data[53]} Y a1_count_58_59_set_or_53_clear}
  spare_gate OR2x2 {A a1_count_54_57_set B a1_count_58_59_set_or_53_clear Y a1_count_54_59_set_or_53_clear}
  spare_gate OR2x2 {A a1_count_54_59_set_or_53_clear B {record_data[60]} Y a1_record_keep}
  spare_gate AND2x2 {A record_valid B a1_record_keep Y a1_record_valid}
  reconnect _48_ A a1_record_valid
}
