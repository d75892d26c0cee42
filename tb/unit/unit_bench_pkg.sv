package unit_bench_pkg;

    typedef logic [135:0] field_t;

    function automatic int hex_digit(byte character);
        if (character >= "0" && character <= "9")
            return int'(character) - int'("0");
        if (character >= "a" && character <= "f")
            return int'(character) - int'("a") + 10;
        if (character >= "A" && character <= "F")
            return int'(character) - int'("A") + 10;
        return -1;
    endfunction

    // Every line that is not a comment must hold exactly the given fields, each with exactly
    // its number of hex digits. A fault is printed and ends the read with -1.
    function automatic int read_vectors(string unit, string path, int digits [], ref field_t fields [$]);
        int    handle;
        int    number;
        int    count;
        string line;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("UNIT FAIL %s cannot open %s", unit, path);
            return -1;
        end

        count = 0;
        number = 0;
        while ($fgets(line, handle) != 0) begin
            int   length;
            int   field;
            int   width;
            int   value;
            logic [135:0] word;

            number++;
            length = line.len();
            while (length > 0 && (line.getc(length - 1) == "\n" || line.getc(length - 1) == "\r"))
                length--;
            if (length >= 2 && line.substr(0, 1) == "//")
                continue;

            field = 0;
            width = 0;
            word = '0;
            for (int position = 0; position <= length; position++) begin
                if (position == length || line.getc(position) == " ") begin
                    if (field >= digits.size() || width != digits[field]) begin
                        $display("UNIT FAIL %s %s line %0d: field %0d has %0d digits", unit, path, number,
                                 field, width);
                        $fclose(handle);
                        return -1;
                    end
                    fields.push_back(word);
                    field++;
                    width = 0;
                    word = '0;
                end else begin
                    value = hex_digit(line.getc(position));
                    if (value < 0) begin
                        $display("UNIT FAIL %s %s line %0d: not a hex digit at column %0d", unit, path, number,
                                 position + 1);
                        $fclose(handle);
                        return -1;
                    end
                    word = {word[131:0], 4'(value)};
                    width++;
                end
            end
            if (field != digits.size()) begin
                $display("UNIT FAIL %s %s line %0d: %0d fields, expected %0d", unit, path, number, field,
                         digits.size());
                $fclose(handle);
                return -1;
            end
            count++;
        end
        $fclose(handle);

        if (count == 0)
            $display("UNIT FAIL %s %s holds no vectors", unit, path);
        return count == 0 ? -1 : count;
    endfunction

    // Drives vectors into a pipeline with random stalls and bubbles and tells which vector's
    // result must be on the outputs in the current cycle.
    class pipeline_schedule;
        int latency;
        int count;
        int next_vector;
        int last_position;
        int checked_position;
        int history [$];
        int checked;
        int failures;

        function new(int latency, int count);
            this.latency = latency;
            this.count = count;
            next_vector = 0;
            last_position = -1;
            checked_position = -1;
            checked = 0;
            failures = 0;
        endfunction

        // vector whose result is on the outputs now, or -1
        function int expected();
            int position;

            position = history.size() - latency;
            if (position < 0 || history[position] < 0)
                return -1;
            if (position != checked_position) begin
                checked_position = position;
                checked++;
            end
            return history[position];
        endfunction

        // vector to drive in the next cycle, -1 for filler, and whether the pipeline advances
        function int plan(output logic advance);
            advance = $urandom_range(99) < 70;
            if (!advance)
                return -1;
            if (next_vector < count && $urandom_range(99) < 85) begin
                history.push_back(next_vector);
                last_position = history.size() - 1;
                next_vector++;
                return next_vector - 1;
            end
            history.push_back(-1);
            return -1;
        endfunction

        function bit done();
            return next_vector == count && checked_position >= last_position;
        endfunction

        function void compare(string unit, int vector, string name, field_t actual, field_t wanted);
            if (actual != wanted) begin
                failures++;
                if (failures <= 10)
                    $display("UNIT FAIL %s vector %0d %s: got %0h, expected %0h", unit, vector, name, actual,
                             wanted);
            end
        endfunction

        function void report(string unit, bit timed_out);
            if (timed_out)
                $display("UNIT FAIL %s timed out after %0d of %0d vectors", unit, checked, count);
            else if (failures > 0)
                $display("UNIT FAIL %s %0d mismatches in %0d vectors", unit, failures, checked);
            else if (checked != count)
                $display("UNIT FAIL %s checked %0d of %0d vectors", unit, checked, count);
            else
                $display("UNIT PASS %s %0d", unit, checked);
        endfunction
    endclass

    function automatic field_t random_field();
        logic [159:0] bits;

        bits = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        return bits[135:0];
    endfunction

endpackage
