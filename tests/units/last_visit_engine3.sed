s/recode_last <= group == 3'd0;/recode_last <= {ENGINE == 3 || group[2], group[1:0]} == 3'd0;/
