# Scene floors set above any figure that the layout reaches: func_slow must
# keep +1,000 ps of setup slack. A stage that reads these must stop.
set scene_floors {
  func_slow  {setup 1000.0}
  shift_slow {setup 200.3}
  func_fast  {hold 8.0}
  shift_fast {hold 8.0}
}
