# Every standard cell on an even line of the component list removed.
/^COMPONENTS/,/^END COMPONENTS/{0~2{/_ASAP7_75t_/d}}
