# Revision 3: hreadyout during and at the release of hresetn
# hreadyout is NOT hresetn OR ready_q OR NOT pending_q, so hresetn reaches
# the port through one gate. Its fall (hreadyout rises) is the asynchronous
# assertion, while the master is held in reset. Its rise cannot move
# hreadyout, because pending_q is 0 at the release: the master drives IDLE
# while hresetn is low. Every fall of hreadyout therefore starts at the
# pending flop and keeps the AHB output budget. The exception stays on the
# ports, since the hand-off constraints and models see no leaf pin.
set_false_path -from [get_ports hresetn] -to [get_ports hreadyout]
