# Neighbours that the release 3.1 ECO's router may move. With every neighbour
# held, three shorts on met1 at (743.9 to 744.8, 501.3) um, among
# eco_id_data1, u_regfile._01146_, net11363 and spare_18_low at the pins of
# spare_18_mux and spare_18_inv0, stayed after every round. Three held nets
# lie within 1 um of them. Of these, net1547 stays held, because its wire
# has met4 and via3 pieces that a new route below met4 would take away.
net15352  within 1 um of the spare_18 shorts on met1, held otherwise
u_regfile._01207_  within 1 um of the spare_18 shorts on met1, held otherwise
