VERSION 5.8 ;
DESIGN ascolite ;
COMPONENTS 3 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
