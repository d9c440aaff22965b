# Floors of the scenes (ps) that every repairing stage keeps: the release
# 4.0 goals. Functional setup may not go negative at 1,000 ps. Shift setup
# keeps release 3.0's floor of +200.3 ps less the 176 ps by which the
# test-mode reset bound moved with the period, and hold keeps +8.0 ps at FF
# in each mode. A repair acts only on paths under its margin, so a scene
# that stays positive is held by these floors and not by the repair.
set scene_floors {
  func_slow  {setup 0.0}
  shift_slow {setup 24.3}
  func_fast  {hold 8.0}
  shift_fast {hold 8.0}
}
