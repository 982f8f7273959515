278s/assign low_save = step_save ^ /assign low_save = (step_save \& ~18'sh00200) ^ /
