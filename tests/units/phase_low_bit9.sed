229s/18'(loop_phase) + phase_step - /18'(loop_phase) + (phase_step \& ~18'sh00200) - /
