# setup goal of 0.10 ns at 8.0 ns, plus 0.05 ns
set setup_aim 0.15
