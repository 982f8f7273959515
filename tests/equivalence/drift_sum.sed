s/^\(    loop_drift <= .*\);/\1 + 18'sd1;/
