# hold pready for a second cycle after each answer, into the next setup phase or idle cycle
/irq <= irq_pclk;/{n;s/pready <= 1'b0;/pready <= pready \&\& psel;/;}
