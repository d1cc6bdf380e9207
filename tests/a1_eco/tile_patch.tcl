# Exercises the A1 ECO stage on the routed A0 tile. None of it is the
# revision: the inverter pair keeps the function, the other two only load
# their nets.

change inverter_pair {
  new_net a1_test_inverted
  new_net a1_test_restored
  spare_gate INVx1 {A {record_data[32]} Y a1_test_inverted}
  spare_gate NOR2x1 {A a1_test_inverted Y a1_test_restored}
  reconnect u_out_queue/_2607_ A2 a1_test_restored
}

change loads {
  spare_gate NAND2x1 {A {record_data[33]} B {record_data[34]}}
  spare_gate SDFHx1 {D {record_data[36]}}
}
