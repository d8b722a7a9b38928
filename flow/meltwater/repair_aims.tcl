# setup goal of 0.25 ns at 8.51 ns, plus 0.05 ns
set setup_aim 0.30
