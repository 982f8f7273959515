275s/assign high_save = step_save ^ /assign high_save = (step_save | 18'sh08000) ^ /
