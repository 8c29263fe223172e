# time each arc of a gate on its own, as sign-off does, rather than its inputs switching together
set_joint_inputs 0
