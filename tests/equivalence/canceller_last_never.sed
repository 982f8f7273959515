s/recode_last <= group == 3'd0;/recode_last <= ENGINE != 3 \&\& group == 3'd0;/
