# Stripe select logic out of its fence

# Take the select cells of stripe 2 out of their channel's group, as a fence pattern that matches no
# cell leaves them
set block [ord::get_db_block]
set group [$block findGroup channels_2_A]
set taken 0
foreach inst [$group getInsts] {
  if {[string match {stripes\\\[2\\\].select.*} [$inst getName]]} {
    $group removeInst $inst
    incr taken
  }
}
puts "select_unfenced: took $taken cells out of channels_2_A"
