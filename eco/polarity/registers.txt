# Spare flops that hold the new registers of the polarity change, as the spare mapping chose them.
# The equivalence job of the change names each spare flop after its register, and fails when the
# mapping chooses other flops than these.
polarity_reset_first$_DFF_PP0_ spare_ring_sdfrbpq_1_3
polarity_reset_second$_DFF_PP0_ spare_ring_sdfrbpq_1_0
ring_controller.polarity_data$_DFFE_PP0P_ spare_ring_sdfrbpq_1_1
ring_controller.polarity_write$_DFF_PP0_ spare_ring_sdfrbpq_1_4
ring_controller.trigger_polarity$_DFFE_PP0P_ spare_ring_sdfrbpq_1_2
