# Changes one comment line and no logic, so every run still passes
# runs: controller
s|^  // controller state$|  // controller state, edited|
