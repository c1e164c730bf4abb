# Two inputs of a gate that carry one signal are timed one by one, as sign-off's timer
# does. With the default (1), write_timing_model also counts every reconvergence in the
# cone of an input as switching together, which put record_ready's setup arc 22 ps over
# the block at ss.
set_joint_inputs 0
