s/bank\[shadow\].live = bank\[epoch\].live;//
