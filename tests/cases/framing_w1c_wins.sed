# A W1C that wins over a new framing error in the same cycle
s/base_framing   <= base_framing_error | (base_framing & ~w1c_pulse\[0\]);/base_framing   <= (base_framing_error | base_framing) \& ~w1c_pulse[0];/
s/target_framing <= target_framing_error | (target_framing & ~w1c_pulse\[1\]);/target_framing <= (target_framing_error | target_framing) \& ~w1c_pulse[1];/
