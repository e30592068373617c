# Four-state simulation of the reset
