# Floors of the scenes (ps) that every repairing stage keeps: the release
# goals, from run s08 of release 2.0. Setup in each mode may lose at most 2%
# of the clk period (23.5 ps) against 2.0's sign-off figures (func +167.9,
# shift +223.8 ps at SS), and hold at most 5 ps (+13.0 ps at FF in each
# mode). A repair acts only on paths under its margin, so a scene that stays
# positive is held by these floors and not by the repair.
set scene_floors {
  func_slow  {setup 144.4}
  shift_slow {setup 200.3}
  func_fast  {hold 8.0}
  shift_fast {hold 8.0}
}
